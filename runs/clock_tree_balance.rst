Clock tree balance
==================

The clk tree of run ``cts-ru4-3`` missed both of its build targets at SS.
Runs ``cts-tree-1`` to ``cts-tree-12`` started from the same placed
database and built the tree again with ``do-4_1_cts``. Runs 1 to 10 stopped
after the tree (no Vt recovery, no repair) so that the tree could be judged
alone. Runs 11 and 12 are the complete stage, and run 12 has the chosen
settings. All figures come from the project's clock tree check (late
arrivals with the SDC's 5% derate, placement parasitics, clock wires on M5)
in functional mode, unless stated otherwise. The skew of 119.3 ps given for
``cts-ru4-3`` in the record of the first tree is the range of
``report_clock_latency``, which runs from the early to the late arrival and
so contains both derates. The check reads 84.7 ps on the same database.

Cause
-----

The arrival at every sink was traced back through its leaf buffer and
branch to the clk port. Five causes stood out.

1. The Vt recovery after the tree took 738 of the 1,081 tree buffers to
   LVT, each by the slack of its own registers. The LVT stages took 34 to
   46 ps where the SLVT stages took 26 to 32 ps. With only these buffers
   set back to SLVT, the unchanged database read 345.0 ps and 69.1 ps
   (from 360.6 ps and 84.7 ps).
2. An SRAM clock pin loads 25 fF, as much as some fifty register clock
   pins. Hung on the nearest leaf net after the tree, the nine SRAM pins
   came 16 to 52 ps after the median register (293 ps). The latest sink of
   ``cts-ru4-3`` was the clk pin of ``u_holdoff/g_queue[0].u_buffer/u_macro``,
   33 um from its leaf buffer.
3. The tree builder balances the six gated branches against the free one
   with delay buffers ahead of the gates, but only coarsely. The branches
   of ``u_gate_holdoff`` (536 sinks) and ``u_gate_keyexp`` (270 sinks) had
   median arrivals 16 and 13 ps above that of all sinks.
4. The free branch reaches the egress registers at the east edge over a
   74 um wire from its last branch buffer (``clkbuf_5_21_0_clk_regs`` at
   x = 153 um to ``clkbuf_leaf_222_clk_regs`` at x = 227 um). Its five
   leaves there arrived at 313 to 327 ps, the latest registers of the
   block. The earliest sinks (276 ps) sit on the short side of the ring
   branch, at x = 175 um and y = 35 um.
5. The root, trunk and delay buffers were BUFx8. The root stage of each
   gated branch took 39 to 48 ps on its long first wires, against 26 to
   32 ps for the SLVT stages below.

The gates stayed at the root in every run. With SLVT buffers the leaf
stage took 26 to 34 ps for 95% of the sinks, so the clusters (up to 20
sinks and 50 um, as the tree builder chose them) and the clock wire
estimate on M5 were kept.

Fix
---

``flow/hooks/post_cts.tcl`` now does the following after the tree.

* Each SRAM clock pin gets a BUFx12 of its own, placed just outside the
  macro edge that holds the pin and fed from the nearest net that drives
  leaf buffers of the pin's branch.
* A gated branch whose median arrival lies more than 12 ps after that of
  all sinks loses its own delay buffer ahead of the gate (about 24 ps).
* A leaf more than 15 ps late moves to the input net of its parent, unless
  the parent's own delay would then make it more than 20 ps early. Other
  late leaves become BUFx12, and leaves more than 14 ps early become BUFx4.
  The arrivals are read again after the branch step.
* The counter banks (``u_keyslot/g_bank[*].u_counter/u_macro``) get a
  BUFx4 in place of the BUFx12, which clocks them about 18 ps later. The
  hook does this for any SRAM whose inputs have under 50 ps of setup slack
  while its outputs have over 150 ps. The leaf step leaves the SRAM buffers
  alone.
* The masters of every cell that drives a clock net are recorded before
  the Vt recovery and restored after it.

``flow/stages/cts.mk`` sets ``CTS_ARGS`` with ``-root_buf
BUFx12_ASAP7_75t_SL``, which makes the root, trunk and delay buffers BUFx12.
The flags of the stock script are repeated there. ``pre_cts.tcl`` is
unchanged.

The counter banks had lived on the late SRAM clock of the old tree. Their
``ce_in`` path from the framer was the worst of the block, and with the
SRAM clock on time it kept only +3.8 ps at global route (``cts-tree-11``).
Their outputs have over 280 ps of slack.

Run ``cts-tree-12`` logged::

   cts: u_keyslot/g_bank\[0\].u_counter/u_macro clocked late, input slack -6.3 ps, output slack 283.8 ps
   cts: u_keyslot/g_bank\[1\].u_counter/u_macro clocked late, input slack -2.8 ps, output slack 306.3 ps
   cts: median sink arrival 281.7 ps
   cts: u_gate_keyexp.u_cell median 296.9 ps, delay buffer taken out
   cts: 17 late leaves moved up a level
   cts: 0 late leaves upsized, 78 early leaves downsized
   vt: 1325 cells from SLVT to LVT
   [INFO RSZ-0032] Inserted 7503 hold buffers.

and the check read::

   func slow: insertion 314.7 ps at u_keyslot/g_bank[0].u_counter/u_macro/clk
   func slow: earliest 268.1 ps at u_ctrgen.desc_memory[1][9]$_DFFE_PP_/CLK
   PASS func slow: insertion 314.7 ps, limit 350 ps, target 320 ps met
   PASS func slow: skew 46.6 ps, limit 80 ps, target 60 ps met
   PASS func fast: insertion 204.3 ps, limit 350 ps, target 320 ps met
   PASS func fast: skew 34.7 ps, limit 80 ps, target 60 ps met
   16 passed, 0 failed

Shift mode gave the same figures. The whole stage took 7 minutes on 4
threads.

Runs
----

.. list-table::
   :header-rows: 1

   * - run
     - tree
     - SS insertion (ps)
     - SS skew (ps)
     - FF insertion (ps)
     - FF skew (ps)
   * - cts-ru4-3
     - stock hooks, after Vt recovery and repair
     - 360.6
     - 84.7
     - 229.4
     - 53.9
   * - cts-ru4-3, edited
     - tree buffers set back to SLVT by odb
     - 345.0
     - 69.1
     - 224.3
     - 49.1
   * - cts-tree-1
     - stock hooks, tree only
     - 345.2
     - 69.3
     - 224.4
     - 49.2
   * - cts-tree-2
     - SRAM buffers, placed at the far macro edge
     - 407.3
     - 131.4
     - 291.1
     - 116.0
   * - cts-tree-3
     - SRAM buffers beside the pins
     - 329.3
     - 53.4
     - 216.5
     - 41.3
   * - cts-tree-4
     - 3 with branch balance and leaf sizing
     - 326.5
     - 50.8
     - 216.9
     - 45.5
   * - cts-tree-5
     - 4 with BUFx12 root
     - 332.4
     - 65.3
     - 219.0
     - 49.3
   * - cts-tree-6
     - 4 with leaf moves on stale arrivals
     - 345.7
     - 88.8
     - 216.0
     - 56.7
   * - cts-tree-7
     - 5 with leaf moves on stale arrivals
     - 311.2
     - 58.4
     - 203.3
     - 44.1
   * - cts-tree-8
     - 4 with leaf moves
     - 315.6
     - 45.9
     - 208.0
     - 34.8
   * - cts-tree-9
     - 8 with BUFx12 root
     - 308.6
     - 41.1
     - 201.1
     - 31.4
   * - cts-tree-10
     - 9 with SLVT gates
     - 305.3
     - 43.4
     - 198.4
     - 29.3
   * - cts-tree-11
     - 9 with Vt recovery and repair
     - 308.5
     - 41.1
     - 201.0
     - 31.4
   * - cts-tree-12
     - 11 with late counter banks, SRAM buffers kept out of the leaf step
     - 314.7
     - 46.6
     - 204.3
     - 34.7

In ``cts-tree-2`` the SRAM buffers went to the bottom edge of each macro,
because the pin lies on the corner of two edges and the first test matched
the wrong one. They now go to the nearest edge. In ``cts-tree-6`` and
``cts-tree-7`` the leaves were judged on arrivals read before the branch
step, so the leaves of a branch that had just lost its delay buffer moved
as well and came out early. BUFx12 roots alone (``cts-tree-5``) brought the
median 11 ps earlier but left the egress leaves late. SLVT gates
(``cts-tree-10``) saved 3 ps of insertion for 2 ps more skew and were not
taken. In ``cts-tree-11`` the leaf step also took the SRAM buffers, whose
25 fF made them look late, and moved some of them up a level. Three became
the earliest sinks (267.5 to 272.2 ps). In ``cts-tree-12`` the nine
SRAM pins arrive at 288.3 to 314.7 ps. The first attempt at ``cts-tree-12`` was stopped by hand, because
its leaf step moved the late counter-bank buffers back up a level, and two
more were killed when the machine ran out of memory.

Before and after
----------------

Timing was read at SS and FF with placement parasitics, propagated clocks
and the functional SDC with scan held off. Hold is the worse of SS and FF,
and it was the same with scan left free. The hold buffers are those of
RSZ-0032, then those still in the database and the share of them that
drives an SI pin.

.. list-table::
   :header-rows: 1

   * - figure
     - cts-ru4-3
     - cts-tree-11
     - cts-tree-12
   * - insertion at SS (ps)
     - 360.6
     - 308.5
     - 314.7
   * - skew at SS (ps)
     - 84.7
     - 41.1
     - 46.6
   * - insertion at FF (ps)
     - 229.4
     - 201.0
     - 204.3
   * - skew at FF (ps)
     - 53.9
     - 31.4
     - 34.7
   * - ring_clk arrivals at SS (ps)
     - 197.6 to 231.9
     - 171.9 to 200.3
     - 171.9 to 200.3
   * - WNS (ps)
     - +2.2
     - +5.8
     - +10.6
   * - TNS (ps)
     - 0
     - 0
     - 0
   * - worst hold (ps)
     - +13.2
     - +13.9
     - +13.9
   * - hold buffers inserted
     - 7,981
     - 7,382
     - 7,503
   * - hold buffers in the database, on SI
     - 7,270, 6,218
     - 7,028, 6,154
     - 7,085, 6,177
   * - tree buffers
     - 1,081
     - 1,087
     - 1,087
   * - cells
     - 110,064
     - 109,460
     - 109,582
   * - cell area (um2)
     - 13,325.1
     - 13,276.0
     - 13,284.6

Most hold buffers still serve scan hops from QN straight into SI, which the
tree does not change.

Global route
------------

Runs ``groute-tree-11`` and ``groute-tree-12`` routed the two trees
globally with ``do-5_1_grt`` (no overflow) and read the clk sinks in the
stage's own session, after its repair, with global-route parasitics. The
arrivals there are the latest over both corners, so only SS is given. The
other figures come from the stage's timing report with scan held off. The
column of ``cts-ru4-3`` is that of ``groute-ru4-2`` in the record of the
first tree, whose sinks were not read at global route.

.. list-table::
   :header-rows: 1

   * - figure
     - groute-ru4-2
     - groute-tree-11
     - groute-tree-12
   * - insertion at SS (ps)
     -
     - 318.9
     - 322.1
   * - skew at SS (ps)
     -
     - 48.7
     - 47.2
   * - WNS (ps)
     - +20.1
     - +3.8
     - +13.0
   * - worst hold (ps)
     - +20.0
     - +20.0
     - +20.0
   * - hold buffers inserted
     - 183
     - 171
     - 188

The worst path of ``groute-tree-11`` ends on
``u_keyslot/g_bank[1].u_counter/u_macro/ce_in``, that of
``groute-tree-12`` on ``u_ring/g_unit[0].g_inject.u_round/state[117]``.
With the later counter banks the latest sink at global route is their clk
pin (322.1 ps), 2.1 ps over the build target and within the limit.

Not covered
-----------

The check's figures come from placement parasitics. The tree has not been
routed in detail, and no SPEF exists yet. A global route of ``cts-ru4-3``
with the same measurement was stopped by the machine running out of
memory, so its sinks were not read there. The thresholds of the branch,
leaf and SRAM steps (12, 15, 14 and 20 ps, 50 and 150 ps of slack) were set
on this placement, and each step runs once, so another placement can leave
other outliers. The early derate is not part of the skew, as in the clock
tree check.
