Scan chains by the clock tree, hold margins by class
====================================================

Release 1.1's frozen block carries 7,392 hold buffers, 6,857 of them in
front of SI pins. This record measures where they come from on that
block, derives the hold margins from what the route and extraction
actually take, and gives the runs of the block stitched again in the
tree's order and repaired to those margins. The RTL, outline, macro and
pin places, power grid and SDC are those of release 1.1.

Measured on release 1.1
-----------------------

All runs of this part read the frozen databases of ``rebuild-3``, which
are equal by md5 to those of release 1.1 (``finish-ru4-3``).

Hold buffers by what they drive (``holdcount-rel11``)
~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~

``make hold-count ODB=...`` (``scripts/hold_buffers.tcl``) classes each
buffer that the repair named ``hold<N>`` (at any level of the hierarchy)
by the pins at the end of its run of hold buffers. The cell area is that
of the sign-off's placement check (standard cells without fillers, decaps,
taps and macros): 13,409.3 um2 on ``6_final.odb``, as in
``runs/signoff.csv``. No hold buffer drives a port.

.. list-table::
   :header-rows: 1

   * - class
     - 4_cts.odb
     - 6_final.odb
     - area on 6_final (um2)
     - of the cell area
   * - SI only
     - 6,491
     - 6,584
     - 480.0
     - 3.58%
   * - SI and a functional pin
     - 251
     - 273
     - 19.9
     - 0.15%
   * - functional pins (D, enable, logic)
     - 427
     - 471
     - 34.3
     - 0.26%
   * - SRAM pins (4 of them with functional pins)
     - 59
     - 64
     - 4.7
     - 0.03%
   * - all
     - 7,228
     - 7,392
     - 538.9
     - 4.02%

The check fails on this database (6,857 serve SI pins, more than 1,000),
and ``make hold-count-faults`` with 1,001 more planted in front of SI
pins fails it too (7,858); see ``faults-rel11`` in ``runs/runs.rst``.

Their power (``power-rel11``)
~~~~~~~~~~~~~~~~~~~~~~~~~~~~~

The power check (``make power``, typical corner, ``6_final.spef``) now
also sums the instance power of the hold buffers by class. Its figures
for the whole block are those of ``power-4``.

.. list-table::
   :header-rows: 1

   * - window
     - standard cells (mW)
     - hold buffers (mW)
     - of the standard cells
     - SI only
     - functional and SRAM
   * - workload
     - 53.143
     - 0.397
     - 0.75%
     - 0.345
     - 0.052
   * - idle
     - 6.470
     - 0.029
     - 0.44%
     - 0.001
     - 0.028

An SI hold buffer switches whenever the flop before it does, so in the
workload the SI class carries most of the hold buffers' power; in the idle
window the gated flops are still.

Hold slack of each endpoint at the tree, at global route and at sign-off (``hops-rel11``)
~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~

``scripts/hold_hops.tcl`` gives the hold slack of every endpoint at one
corner, in a session of its own, with the functional SDC and scan left
free as the flow reads it (the SI paths at the shift mode's 8 ps
uncertainty and derates). For each SI pin it traces the hop back to the
launching flop and gives both flops' late clock arrivals and the number
of tree levels above their leaves to the first clock net they share (0
for one leaf driver). It ran on ``4_cts.odb`` with the placement estimate
of the tree stage (clock wires on M5), on ``5_1_grt.odb`` with the global
route's estimate, and on ``6_final.odb`` with the SS and FF parasitics
that sign-off extracted (``ps-rel11``: ``signoff run signoff/ide_tx.toml
--only parasitics,slack``, 3 min 25 s, setup +46.4 ps and hold +4.2 ps as
in ``runs/signoff.csv``). The least final slack of the far SI hops below
is that hold figure.

At SS no endpoint comes within 20 ps of a hold miss at any stage (least
SI hop 32.5 ps at sign-off), so FF decides the margins. At the tree, the
8,242 hops between two flops had a skew (capture less launch) of 0.0 ps
at the median and 1.3 ps at the 90th percentile at FF, and the capturing
clock came later in 48.5% of them; the largest was 24.0 ps at FF and
37.1 ps at SS. 6,078 hops had a hold buffer at the tree. A hop from QN
into SI with no buffer has 13 to about 20 ps of slack at FF where the two
clocks agree (``restitch-test`` below), under the 20 ps margin, so the margin itself, not the
skew, put a buffer on three hops in four.

``scripts/hold_margins.py`` compares the stage's slack with the final one,
endpoint by endpoint (``build/hops``). The loss is the stage's slack less
the final one; the window holds the endpoints that the 20 ps margin had
left within 10 ps of it at that stage, the ones whose loss a margin
decides. The classes are those of the repair (below): near SI hops, whose
leaves meet within two levels of the tree; far SI hops (further apart, or
from a scan port); and every other endpoint (func: D and enable pins,
SRAM inputs, outputs).

``python3 scripts/hold_margins.py`` at FF (tree, then global route, each against sign-off)::

   hold slack lost release 1.1, cts to sign-off, fast: 17472 endpoints in both, 0 at the stage only, 0 final only; window 20 to 30 ps at the stage
   class     count    p50    p99    max | window    p99  p99.9    max margin | least final
   SI near    6771   0.06   4.87  26.02 |   3128   3.39   5.41   6.81      7 |       15.98
   SI far     1479  -0.19  11.76  16.90 |   1096  11.66  15.72  16.90     17 |        4.22
   func       9222  -0.13   7.89  35.84 |    763   9.62  18.79  18.79     19 |       10.63
   SI hops by tree depth (depth: hops, window hops, largest window loss)
     -1: 8, 4, 13.6; 0: 2232, 1174, 4.0; 1: 3065, 1257, 6.2; 2: 1474, 697, 6.8; 3: 575, 373, 9.9; 4: 163, 99, 6.7; 5: 84, 62, 2.4; 6: 178, 159, 8.4; 7: 25, 21, 7.7; 8: 83, 71, 12.5; 9: 282, 235, 16.9; 10: 81, 72, 4.4
   SI hop skew at the stage (capture less launch, ps): 8242 hops, p10 -1.4 p50 0.0 p90 1.3 max 24.0; capture later in 3997 (48.5%)
   SI hops with hold buffers at the stage: 6078 (6744 buffers)
   hold slack lost release 1.1, grt to sign-off, fast: 17472 endpoints in both, 0 at the stage only, 0 final only; window 20 to 30 ps at the stage
   class     count    p50    p99    max | window    p99  p99.9    max margin | least final
   SI near    6771   0.86   5.30  13.41 |   2662   3.07   4.74   6.67      7 |       15.98
   SI far     1479   0.45  15.11  17.45 |    961  15.11  16.57  16.57     17 |        4.22
   func       9222   1.38   8.47  31.91 |    525  10.05  12.44  12.44     13 |       10.63
   SI hops by tree depth (depth: hops, window hops, largest window loss)
     -1: 8, 2, 7.9; 0: 2232, 925, 4.5; 1: 3065, 1124, 6.7; 2: 1474, 613, 3.8; 3: 575, 325, 10.8; 4: 163, 90, 6.1; 5: 84, 58, 3.9; 6: 178, 151, 8.8; 7: 25, 14, 10.1; 8: 83, 53, 16.0; 9: 282, 205, 16.6; 10: 81, 63, 6.2
   SI hop skew at the stage (capture less launch, ps): 8242 hops, p10 -1.7 p50 0.0 p90 1.7 max 25.1; capture later in 4049 (49.1%)
   SI hops with hold buffers at the stage: 6127 (6861 buffers)

Loss grows with the hop's tree distance: in the window the largest loss
from the tree to sign-off is 4.0 ps for one leaf driver, 6.2 ps one level
up, 6.8 ps two levels up, and 9.9 to 16.9 ps beyond (16.9 ps at nine
levels, a hop between two branches). The route moves the arrivals of two
leaves apart by up to 17.5 ps where they share only the root, and by at
most 0.6 ps on one leaf. Of the endpoints that lost more than their
class's margin below, 57 from the global route (up to 31.9 ps) had at
least 33.8 ps there and kept at least 22.6 ps at sign-off; 44 from the
tree (up to 35.8 ps) had at least 29.4 ps at the tree and kept at least
10.6 ps.

Derived margins
~~~~~~~~~~~~~~~

Each margin is the largest loss in its class's window from the global
route to sign-off at FF, rounded up to the picosecond: the repair after
the global route is the last, and an endpoint that loses slack between the
tree and the global route is repaired there. The same margins serve the
repair after the tree, where the near and far hops lose the same (6.81
and 16.90 ps); functional endpoints lose up to 18.79 ps from the tree, on
one endpoint (``u_egress.complete_valid``: 29.4 ps at the tree, 20.6 ps at
global route, 10.6 ps at sign-off), and at most 12.1 ps on any other.

.. list-table::
   :header-rows: 1

   * - class
     - tree to sign-off
     - global route to sign-off
     - margin
   * - SI hop, leaves within two levels (``HOLD_SLACK_MARGIN``)
     - 6.81
     - 6.67
     - 7 ps
   * - SI hop, leaves further apart or from a port (``HOLD_MARGIN_FAR``)
     - 16.90
     - 16.57
     - 17 ps
   * - functional endpoint (``HOLD_MARGIN_FUNC``)
     - 18.79
     - 12.44
     - 13 ps

These hold for hops of the release's shape: short QN-to-SI wires (2.8 um
at the median) between flops placed as they are. A block whose hops the
margins leave within a few picoseconds of them is measured again at
sign-off; the figures of the new block are given below.

The port budgets' reference pin
~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~

The SDC counts the port budgets from the clock pin of the register
nearest the mean clock arrival, chosen when the SDC is read. Sign-off
reads the SDC after the parasitics. The first version of
``scripts/hold_hops.tcl`` read it before them, chose its pin on a tree
without wires (``u_framer/issue_beat[0]``, 9.8 ps earlier at FF than the
flow's ``u_ring/g_unit[1].g_middle.u_round/round_key[67]``) and showed the
framer's input paths at 5.3 ps on the tree of ``groute-restitch-2``,
where the flow's repair had held them to 13 ps. The script now reads the
SDC again after the parasitics, as sign-off does, and reads 12.9 ps there;
every figure in this record comes from that version. A second
``set_input_delay`` on a port replaces the first. The tree stage also
reads the SDC again once the tree is finished, so that its pin is chosen
on the final tree (``round_key[71]`` instead of ``round_key[67]`` on the
block below; the repair's counts did not change).

The fix
-------

* ``flow/hooks/scan_restitch.tcl``, sourced by the tree stage after the
  leaf trim: the chains are stitched again by a depth-first walk of the
  tree from each clock port, children latest first, the flops of one leaf
  in nearest-neighbour order. Chains keep their ports, port buffers,
  ``scan_out`` gates, the seven equal clk chains (1,111 flops, the last
  1,107) and chain 7 on ``ring_clk`` (477 flops); buffers that drove only
  an old SI hop are removed. The chains stitched after global placement
  stay as they were, so placement is unchanged.
* ``flow/hooks/hold_repair.tcl``: the flow's repair holds every endpoint
  to ``HOLD_SLACK_MARGIN`` (7 ps); the far hops and then the functional
  endpoints are repaired again to 17 and 13 ps while the other classes are
  held off by hold-only false paths of that session, which are taken off
  before the stage writes its SDC. It runs after the tree's repair and
  after the global route's, whose new buffers are then legalized and
  routed incrementally.
* ``flow/hooks/post_cts.tcl`` reads the SDC again after the tree is
  finished (above).

``restitch-test`` stitched release 1.1's ``4_cts.odb`` again in the
tree's order (14 s) and removed 6,506 hold buffers left on old hops. Of
the 8,250 hops, 7,341 then join flops of one leaf driver and 901 two
leaves; with no hold buffer the least SI hop slack at FF is 13.1 ps (the
placement estimate), the hops are 22.2 mm long in all against 29.6 mm,
and the longest is 206 um (between two branches).

The block stitched by the tree (``finish-restitch-3``)
-----------------------------------------------------

``make finish FLOW_CORES=8`` from release 1.1's placed database (the
stamps of synthesis to placement unchanged), alone, at commit 6c13f50
(2ca4b71 changed only a comment of ``post_cts.tcl``): 1 h 44 min; tree
stage 13 min, global route 11 min, detailed route 1 h 14 min 54 s at
36.3 GB (25 iterations, 40,114 / 7,070 / ... / 0 violations, against
39,809 / 7,025 / ... / 0 for release 1.1). ``groute-restitch-2``, the same
flow without the second SDC read, gave the same counts of hold buffers
and within 0.01 ps the same slacks at global route.

* Tree stage: the seven clk chains of 1,111 flops (chain 6: 1,107) and
  chain 7 of 477 were stitched from the tree; 15 buffers of old hops
  went. The repair inserted 214 hold buffers at 7 ps, 2 for the 43 far
  hops at 17 ps and 160 for functional endpoints at 13 ps: 376 in the
  database, 1 serving an SI pin (release 1.1: 7,228, 6,742 on SI).
* Global route: no overflow, 864,823 um (883,388 um in release 1.1),
  usage 23.22% (23.63%); 19 + 1 + 50 hold buffers; setup +42.7 ps with
  scan held off, hold +8.3 ps, both from the stage's own report.
* Hops: 7,341 of 8,242 between two flops of one leaf driver, 793 one
  level apart, 73 two levels, 35 further; 22.1 mm of hop length against
  29.6 mm; skew at sign-off at FF: the capturing clock later in 349 of
  the 901 hops between leaves, by at most 26.7 ps (40.9 ps at SS).

Measured again on the new block (``hops-r3``, sign-off parasitics of
``se7``), in each class's own window from its new margin up 10 ps, the
largest loss from the global route to sign-off at FF is 3.1 ps for near
hops (7 to 17 ps, 1,063 endpoints), 9.5 ps for far hops (17 to 27 ps, 7)
and 9.2 ps for functional endpoints (13 to 23 ps, 367): within each
margin. The least hold slack at FF is 8.5 ps on an SI hop and 7.6 ps on
an input path (``tl_data[30]`` to the framer, a functional endpoint).

Before and after
~~~~~~~~~~~~~~~~

.. list-table::
   :header-rows: 1

   * - figure
     - release 1.1
     - run
     - stitched by the tree
     - run
   * - hold buffers serving SI pins (limit 1,000)
     - 6,857
     - holdcount-rel11
     - 2
     - holdcount-r3
   * - hold buffers on functional and SRAM pins only
     - 535
     - holdcount-rel11
     - 444
     - holdcount-r3
   * - hold buffers in all, their area
     - 7,392, 538.9 um2
     - holdcount-rel11
     - 446, 32.5 um2
     - holdcount-r3
   * - cell area
     - 13,409.3 um2
     - runs/signoff.csv
     - 12,908.4 um2 (-3.7%)
     - se7
   * - standard cells without fill and taps
     - 110,102
     - holdcount-rel11
     - 103,175
     - holdcount-r3
   * - standard-cell power, workload
     - 53.143 mW
     - power-rel11 (power-4)
     - 52.782 mW (-0.68%)
     - power-r3
   * - standard-cell power, idle
     - 6.470 mW (12.17%)
     - power-rel11
     - 6.465 mW (12.25%)
     - power-r3
   * - hold buffers' power, workload and idle
     - 0.397 and 0.029 mW
     - power-rel11
     - 0.036 and 0.028 mW
     - power-r3
   * - standard-cell leakage, workload and idle
     - 0.253 and 0.374 mW
     - power-rel11
     - 0.251 and 0.371 mW
     - power-r3
   * - total power of the own check, workload (typical)
     - 73.094 mW
     - power-rel11
     - 72.732 mW
     - power-r3
   * - sign-off power, workload (TT)
     - 92.76 mW
     - runs/signoff.csv
     - 92.40 mW
     - se7
   * - setup at SS, func (at least +40 ps)
     - +46.4 ps
     - rel-1
     - +60.2 ps
     - se7
   * - hold, func and shift: SS, TT, FF
     - +32.5, +14.7, +4.2 ps
     - rel-1
     - +20.3, +14.0, +7.6 ps
     - se7
   * - round path and GHASH loop at freeze (at least 55 ps)
     - +73.3 and +192.9 ps
     - rel-1
     - +89.1 and +183.9 ps
     - reserve-r3
   * - clk insertion and skew at SS (at most 350 and 80 ps; skew target 60 ps)
     - 298.7 and 72.6 ps
     - rel-1
     - 298.7 and 71.9 ps (target missed)
     - clock-r3
   * - SLVT share (at most 35%)
     - 13.8%
     - rel-1
     - 14.6%
     - vt-r3
   * - static IR drop, VDD and VSS (at most 3%)
     - 1.94% and 2.36%
     - rel-1
     - 1.94% and 2.38%
     - se7
   * - worst slew (at most 320 ps)
     - within the limit
     - rel-1
     - 290.4 ps
     - se7
   * - routed wire
     - 698,891 um
     - runs/signoff.csv
     - 687,390 um
     - se7

``scan-r3`` (``make scan-shift``) shifted a pattern through all eight
chains of the new block (9 passed), and ``fp-r3`` found every scan flop
on a chain.

``se8`` (``signoff run signoff/ide_tx.toml --record``) then gave SIGNOFF
PASS on the same database (29 checks, the record written) and wrote the
frozen block's rows of ``runs/signoff.csv`` again; the ECO's rows still
hold release 1.0's figures until the ECO's own run with ``--record``.

Still open
~~~~~~~~~~

* ``se9`` (``signoff run signoff/ide_tx.toml --release``) then ran against
  the new record: SIGNOFF PASS, 30 checks, every figure as in se8.

* The kit-update ECO's margins on the new frozen block are derived in
  ``eco_margins.rst`` (hold 1 ps on scan hops and 10 ps elsewhere, slew
  26% below the limit), which gives its round too.
* The clk skew at SS still misses the design review's 60 ps build target
  (71.9 ps, within the 80 ps limit); the stitch does not change the tree.

