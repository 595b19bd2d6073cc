Clock tree and global route
===========================

Runs ``cts-ru4-1`` (failed), ``cts-ru4-2`` and ``cts-ru4-3`` built the clock
tree on the placed database of run ``place-ru4-4`` with ``make cts``, and
runs ``groute-ru4-1`` and ``groute-ru4-2`` routed them globally with
``make groute``. Detailed routing was not started.

Tree
----

The tree settings are in ``flow/stages/cts.mk`` and the two hooks. Ahead
of the tree, ``flow/hooks/pre_cts.tcl`` sets the clock wire estimate to M5
(``set_wire_rc -clock -layer M5``), puts the six clock gates of ``clk`` in a
row below the ``clk`` pin as ICGx8DC cells, and takes the nine SRAM clock
pins off their nets. The tree is built from BUFx4, BUFx8 and BUFx12 in
SLVT. After it, ``flow/hooks/post_cts.tcl`` connects each SRAM clock pin to
the nearest leaf net of the branch it came from, reads the SDC again with
``::clock_tree_built`` set, recovers SLVT cells and repairs setup and hold
at both corners with a hold margin of 20 ps.

``cts-ru4-1`` stopped in the repair after the tree::

   vt: 1324 cells from SLVT to LVT
   [ERROR EST-0104] inconsistent parasitics state

The SLVT swap had changed 1,324 cells after the last parasitics estimate.
The hook now estimates them again between the swap and the repair.

In ``cts-ru4-2`` the gates did not stay at the root. The hook left them
in the row, but the sink region that the tree builder then reported for
``clk`` already spanned the die, and each gate ended in the middle of its
own registers (``u_gate_ring.u_cell`` at x = 134.2 um, y = 49.4 um, far
below the pin at the north edge). Every gated branch was then a separate
tree with its own trunk. The step that moves them was not identified.
In ``cts-ru4-3`` the hook makes the gates firm once they are legalized, and
they stayed in the row at y = 159.3 um.

Latency was read at SS and FF with placement parasitics and the clock wire
estimate on M5. The range is that of ``report_clock_latency``, from the
earliest early arrival to the latest late arrival at a sink of ``clk``, so
it contains the 5% derates.

.. list-table::
   :header-rows: 1

   * - figure
     - cts-ru4-2
     - cts-ru4-3
   * - latency at SS (ps)
     - 248.5 to 366.7
     - 241.3 to 360.6
   * - skew at SS (ps)
     - 118.1
     - 119.3
   * - skew at FF (ps)
     - 80.6
     - 74.9
   * - late latency by branch at SS (ps)
     - 285.6 to 366.7
     - 275.9 to 360.6
   * - skew of ``ring_clk`` at SS (ps)
     - 59.0
     - 58.9
   * - hold buffers
     - 8,013
     - 7,981

The latest sink of ``cts-ru4-3`` is the clock pin of the first hold-off
buffer SRAM (``u_holdoff/g_queue[0].u_buffer/u_macro/clk``). Inside each
branch the late latency still spreads over 55 to 70 ps (``clk_ring`` 275.9
to 347.0, ``clk_regs`` 285.1 to 342.2, ``clk_holdoff`` 306.5 to 360.6), so
moving the gates to the root narrowed the spread between the branches but
not the skew. The tree misses both of its targets, an insertion delay of at
most 320 ps and a skew of at most 60 ps on ``clk``.

Of the 7,982 hold buffers in ``cts-ru4-3``, 6,218 drive an SI pin. A scan
hop from QN straight into SI has about 26 ps of clock-to-output at FF,
against the hold time, the skew between the two flops and the 20 ps margin.
They add 2.8% of area.

Timing after the tree
---------------------

Timing was read at SS with placement parasitics, propagated clocks and the
functional SDC with scan held off by case analysis. Hold is the worse of SS
and FF.

.. list-table::
   :header-rows: 1

   * - figure
     - cts-ru4-2
     - cts-ru4-3
   * - WNS (ps)
     - +2.2
     - +2.2
   * - TNS (ps)
     - 0
     - 0
   * - worst round-unit path (ps)
     - +32.9
     - +32.8
   * - worst GHASH path (ps)
     - +198.6
     - +186.3
   * - ``rst_n`` to ``tl_ready`` (ps)
     - +110.2
     - +110.2
   * - worst hold (ps)
     - +15.8
     - +14.3
   * - SLVT share of cells
     - 13.3%
     - 13.4%
   * - cells
     - 110,086
     - 110,064
   * - cell area (um2)
     - 13,322.5
     - 13,325.1
   * - utilization with taps and macros
     - 56.9%
     - 56.9%

The worst path of both runs ends on the counter bank's ``ce_in``
(``u_keyslot/g_bank[0].u_counter/u_macro``). The worst round-unit path of
``cts-ru4-3`` runs from ``u_ring/g_unit[3].g_middle.u_round/state[3]`` to
``u_ring/g_unit[0].g_inject.u_round/state[117]``, as after placement. The
worst GHASH path now starts in the cipher, at ``u_cipher/digit[11]``, and
ends on ``u_ghash/carry[122]``.

Global route
------------

Both global routes (M2 to M7, the platform's layer adjustment of 0.25)
ended without overflow after one extra iteration. Pin access took most of
the stage (270 s of 10 min 35 s in ``groute-ru4-2``), routing 32 s and the
repair after it about 4 min. The usage of ``groute-ru4-2`` was::

   Layer         Resource        Demand        Usage (%)    Max H / Max V / Total Overflow
   M2              819933        376992           45.98%             0 /  0 /  0
   M3             1110816        422788           38.06%             0 /  0 /  0
   M4              843796        230951           27.37%             0 /  0 /  0
   M5              920655         61553            6.69%             0 /  0 /  0
   M6              686250         96167           14.01%             0 /  0 /  0
   M7              692672          1420            0.21%             0 /  0 /  0
   Total          5074122       1189871           23.45%             0 /  0 /  0
   [INFO GRT-0018] Total wirelength: 883868 um

The repair after routing added 189 buffers on 95 nets for slew and
capacitance and 183 hold buffers. The setup repair removed one buffer and
resized three cells, and only ``ring_out_frame`` still failed in the flow's
view. The
stage now reports timing in ``flow/hooks/groute_report.tcl``, once as the
flow reads the SDC and once with scan held off. At SS with global-route
parasitics ``groute-ru4-2`` read:

.. list-table::
   :header-rows: 1

   * - figure
     - groute-ru4-2
   * - WNS (ps)
     - +20.1
   * - TNS (ps)
     - 0
   * - worst round-unit path (ps)
     - +25.6
   * - worst GHASH path (ps)
     - +163.0
   * - ``rst_n`` to ``tl_ready`` (ps)
     - +108.0
   * - worst hold (ps)
     - +20.0
   * - overflow
     - 0
   * - SLVT share of cells
     - 13.4%
   * - cells
     - 110,435
   * - cell area (um2)
     - 13,397.3
   * - utilization with taps and macros
     - 57.1%

The worst endpoint is ``u_keyslot/g_bank[1].u_counter/u_macro/ce_in``. The
round-unit and GHASH paths are those of ``cts-ru4-3``. Timing of
``groute-ru4-1`` was not read, since the report hook came later.

Two comments in the tree settings were reworded after ``cts-ru4-3``, so
``make groute`` built the tree and the route again as runs ``cts-ru4-4``
and ``groute-ru4-3`` (16 min 23 s). Both wrote the same databases as
``cts-ru4-3`` and ``groute-ru4-2`` (ORFS checksums ``6781b69d101ad30b93c9``
and ``d2744772152282af4568``).

Not done
--------

Detailed routing was not started. A flat ASAP7 block of 59,000 cells takes
about 50 minutes of it on 8 threads, so the 110,000 cells here would need
well over an hour. The
``route`` and ``finish`` targets have therefore not run. There is no
congestion picture, because the route left no overflow to show. DRC,
extraction and the sign-off timing have not been run on any of these
databases.
