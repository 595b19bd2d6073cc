Kit-update ECO margins on the frozen block of release 1.2
=========================================================

The kit-update ECO (``make eco-kit``, ``eco/kit_eco.tcl``) repairs the
frozen block after its edits with ``repair_design`` at the 320 ps slew
limit itself and ``repair_timing -hold`` at 10 ps for every endpoint.
Release 1.1's ECO ended at 319.5 ps of slew (se5), and on the frozen
block stitched by the tree (finish-restitch-3, ``scan_restitch.rst``) a
10 ps hold margin would buffer scan hops that the kept wires leave
between 7.5 and 10 ps. This record derives both margins from what the
ECO's route and extraction take, and gives the round that uses them.

What the ECO's view is
----------------------

The round's repair times the frozen block with two kinds of parasitics:
every net that it does not change keeps its wires, extracted with the
update's rules in a session of its own; every net that the edits or the
repair change is estimated from a Steiner tree with the update's layer RC
(``ECO_WIRE_RC``). After the route the round extracts every net with the
same extractor and rules. Two questions decide the margins: how far
sign-off's view lies from the flow's extraction on kept wires, and how far
the route moves a net from its estimate.

Kept wires: the flow's extraction against sign-off's (``ext-r3``)
~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~

On finish-restitch-3's ``6_final.odb``, ``scripts/hold_hops.tcl`` at FF
and ``scripts/net_slews.tcl`` at SS were run once with the flow's own
extraction (``6_final.spef`` of the final report) and once with the
parasitics of a sign-off run of the same database (se7's
``parasitics/FF.spef`` and ``SS.spef``), and compared with
``scripts/hold_margins.py`` and ``scripts/slew_moves.py``:

* hold: 17,472 endpoints in both (8,250 SI, 8,252 functional, 917 SRAM
  inputs, 53 ports); the loss is 0.00 ps at every endpoint of every class;
* slew: 102,257 signal nets in both, all with the same driver and loads;
  the change is 0.00 ps on every net.

Sign-off's view of a kept wire is the flow's. A kept net loses nothing to
the extraction, at either limit.

Estimated nets: the tree's estimate against sign-off (``slew-r3``)
~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~

A net that the ECO changes is routed anew from a Steiner estimate, as every
net of the frozen block was routed from the tree stage's placement
estimate. ``scripts/net_slews.tcl`` on finish-restitch-3's ``4_cts.odb``
(placement parasitics, clock wires on M5) and on its ``6_final.odb`` with
se7's SS parasitics, compared by ``scripts/slew_moves.py`` on the 101,743
nets whose driver and loads are the same in both (209 changed, 8 gone):

.. list-table::
   :header-rows: 1

   * - nets estimated at
     - nets
     - rise p50 (ps)
     - rise p99 (ps)
     - largest rise (ps)
   * - any slew
     - 101,743
     - 0.24
     - 11.46
     - 81.43
   * - 160 to 320 ps (half the limit and up)
     - 435
     - -3.57
     - 63.75
     - 81.43
   * - 200 to 320 ps
     - 148
     - -4.09
     - 75.39
     - 81.43
   * - 240 to 320 ps
     - 5
     - -20.49
     - 23.18
     - 23.18

The largest rise is on ``lookup_iv[41]`` (INVx1, 208.97 ps estimated,
290.40 ps at sign-off). No net of the block is over the limit at sign-off.
A repair that leaves a net at ``320 * (1 - m)`` keeps it within the limit
after the route if its rise is at most ``320 * m``; the rise depends on the
net, not on where its estimate lies, and only 5 nets were estimated within
a quarter of the limit, so the margin is taken from every net estimated at
half the limit or more: 81.43 ps, 25.4% of the limit, rounded up to
``ECO_SLEW_MARGIN = 26`` (percent, as ``repair_design -slew_margin`` takes
it: a target of 236.8 ps). The frozen flow repairs at placement with the
25% ``SLEW_MARGIN`` that the third pass derived in the same way
(``third_pass.rst``).

Hold
~~~~

A scan hop joins two flops that the update leaves as they are, over a wire
that the round keeps unless a changed cell lies under its M1 or M2 wire;
kept wires lose nothing (``ext-r3``). The round keeps the clock tree's
cells and routes again only the tree's upper nets that carry a
non-default rule, from their own guides. Release 1.1's round (eco-14)
repaired every endpoint to 10 ps and read 9.6 ps at worst on its own
extraction after the route (se5 at sign-off: 9.8 ps), so no endpoint that
the repair left at the margin lost more than 0.4 ps there. The scan hops
are repaired to ``ECO_HOLD_MARGIN_SI = 1`` ps (0.4 ps rounded up). Every
other endpoint may lie behind a rewired net, whose estimate-to-route loss
the frozen block puts at up to 17.8 ps from the tree and 10.2 ps from the
global route for functional paths in the 20 to 30 ps window
(``scan_restitch.rst``); those endpoints keep release 1.1's 10 ps
(``ECO_HOLD_MARGIN``). The round now writes the hold slack of every
endpoint and the slew of every net before its route and after it
(``kit_eco_hold_*.tsv``, ``kit_eco_slews_*.tsv`` and the list of rewired
nets, ``kit_eco_rewired.txt``, under ``build/eco/reports``), so that the
loss of each class on the round itself is measured below.

The edits and repair alone on the new frozen block
--------------------------------------------------

``make eco-kit-trial ECO_CORES=3`` (edits and repair, no route) on
finish-restitch-3's ``6_final.odb``, beside ``se9``: before the edits the
block reads +42.6 ps setup at SS and +7.5 ps hold at FF with the update's
rules (scan free); 7,762 banned instances (4,116 SLVT to RVT, 1,626 to
LVT, 1,162 AND4 and 858 OR4 rebuilt, 4,040 cells added).

.. list-table::
   :header-rows: 1

   * - run
     - margins
     - slew repair
     - setup repair
     - hold buffers
     - beyond the replacements
     - estimated: setup SS, hold FF (ps)
   * - trial-r3a
     - slew 0%, hold 10 ps for all
     - 2 nets: 2 resized, 2 buffers
     - 1 buffer, 57 resized
     - 14
     - 17 added, 31 resized
     - +32.5, +10.1
   * - trial-r3b
     - slew 26%, hold 10 ps functional, 1 ps scan hops
     - 77 nets: 30 resized, 94 buffers in 49 nets
     - 1 buffer, 39 resized
     - 9 (0 on scan hops)
     - 104 added, 43 resized
     - +35.0, +8.4

In both, the estimate read with the scan inputs held off (the functional
view of ``report_state``) gave +11.7 ps of setup on the round path
(``u_ring/g_unit[1].g_middle.u_round/state[37]``), against +32.5 and
+35.0 ps with scan free; the two views agreed before the edits. Why they
part on the estimate was not found; the round's own extraction after the
route reads both views again.
