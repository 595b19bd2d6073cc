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

The round on the new frozen block (eco-16)
------------------------------------------

``make eco-kit`` (``ECO_ROUND=kept``, 12 threads) on finish-restitch-3,
alone. Its first session ran with the margins above:

* edits: 7,762 banned instances, as in trial-r3b; repair: 77 slew nets (30
  resized, 94 buffers in 49 nets), 1 buffer and 39 resized for setup,
  9 hold buffers for functional endpoints and none for scan hops; beyond
  the replacements 104 added and 43 resized, none moved;
* 10,046 instances changed (5,575 Vt swaps in place), 15,416 nets rewired
  (4,314 of them kept nets under whose M1 or M2 wire a cell changed),
  90,054 nets kept their wires, 25 clock nets with a non-default rule
  routed again from their guides;
* detailed route of 15,441 nets: 36,142 / 3,571 / 1,910 / 129 / 38 / 23 /
  23 / 13 / 12 ... violations, 10 at its best (iterations 13 to 16), then
  rising as the router widened its boxes, 253 at iteration 64 (1 h 21 min
  for the session, 40.5 GB peak). They lay in the densest S-box rows of
  ``u_ring/g_unit[0].g_inject.u_round`` (around x 55 um, y 92 um and
  x 88 um, y 86 um): end-of-line and spacing violations between two
  rewired nets of one S-box. Release 1.1's round (eco-14) had reached 0 in
  10 iterations on release 1.1's block.

The route was stopped there (the make target was ended after the session
had written its database), and one pass of ``eco/ripup_pass.tcl`` followed
on the same database, with the recipe's settings (``ECO_RIPUP_PASSES=1``,
margin 1 um, to iteration 64, 12 threads):

* a first pass routed again the 125 nets named in the violations and the
  985 within 1 um; it kept the tree's nets with a non-default rule, and
  stalled at 62 violations after 5 iterations, every one of them between
  such a clock net (``clknet_1_0_0_clk_ring``, ``clknet_0_clk_ghash``, ...)
  and a rail or a pin: read back in a session of its own, the tapered pin
  segments of a kept rule net are held to the rule's spacing, as the round
  found on eco-8. It was stopped;
* the pass now routes those nets again from their guides, as the round
  does. From the same database: 125 named, 983 near and 25 rule nets (1,133
  nets), violations 1,863 / 140 / 89 / 6 / 5 / 5 / 1 / 1 / 0, in 25 min
  34 s at 37.3 GB.

``ECO_RIPUP_PASSES`` is now 1 by default, so ``make eco-kit`` runs this
round and pass from a clean build; the build folder's stamp was written
for it by hand, since the pass ran outside make on the database that the
round had written (the route is repeatable at a fixed thread count:
eco-14 was made again equal by md5 in rel-3).

What the round's route took, per class (``eco-16``)
~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~

The round's tables before its route (changed nets estimated) and after it
(every net extracted with the update's rules, which are sign-off's view of
the wires, ``ext-r3``), with both corners loaded, before the ripup pass:

.. list-table::
   :header-rows: 1

   * - class
     - endpoints
     - loss p99 (ps)
     - largest loss (ps)
     - in the 0 to 12 ps window: endpoints, largest loss
     - least slack after the route (ps)
   * - scan hop, near
     - 8,207
     - 0.56
     - 8.41
     - 7, 0.25
     - 8.22
   * - scan hop, far
     - 43
     - 5.81
     - 5.81
     - 1, -0.40
     - 10.47
   * - functional
     - 9,222
     - 1.59
     - 9.03
     - 16, 2.94
     - 8.43

The scan hops that the repair left near its 1 ps margin lost at most
0.25 ps; the functional endpoints near the 10 ps margin lost up to 2.94 ps.
Slew on the 15,346 rewired nets with the same driver and loads rose by
0.62 ps at the median, 14.19 ps at p99 and 66.52 ps at most
(``u_ring/g_unit[1].g_middle.u_round/_0164_``, 200.84 to 267.36 ps);
among the 65 estimated at 160 ps or more the largest rise was the same
66.52 ps, 20.8% of the limit, inside the 26% margin; no net ended over
the limit. After the route: setup +22.5 ps at SS, hold +8.2 ps at FF,
round path +25.6 ps, GHASH loop +122.8 ps, no slew or capacitance
violation.

The repair round (eco-16)
~~~~~~~~~~~~~~~~~~~~~~~~~

``make eco-kit`` then ran the repair round on the first round's database
(after the pass) and the final report and GDS, 39 min 25 s at 40.7 GB:
before it, +22.6 ps setup at SS and +8.1 ps hold at FF; the repair at the
same margins mended 12 slew nets (4 resized, 13 buffers in 8 nets), resized
5 cells for setup and added 2 hold buffers; 38 instances changed, 97 nets
rewired, detailed route of 122 nets: 577 / 13 / 5 / 1 / 1 / 1 / 1 / 0.
After it: setup +32.0 ps at SS, hold +8.1 ps at FF, round path +33.6 ps,
GHASH loop +122.3 ps, no slew or capacitance violation; the worst slew of
any signal net is 244.7 ps at SS (``lookup_iv[90]``), where release 1.1's
ECO had 319.5 ps (se5). On this round's 95 rewired nets the route raised
slew by 35.0 ps at most; the hold of the scan hops near their margin moved
by 0.00 ps, of the functional endpoints near theirs by 1.12 ps at most.

6_final.odb md5 bc1119ce1262..., .def cc05eebcbd6b..., .v e1bc2d968794...;
``6_1_fill_round1.odb`` 9abf5c129373....

Hold buffers (``holdcount-eco16``): 457 on the ECO database, 2 of them
serving SI pins (448 functional, 7 SRAM inputs), 33.3 um2, 0.25% of a cell
area of 13,068.6 um2 (release 1.0's ECO database: 13,557.7 um2 in
``runs/signoff.csv``).

Wires against the frozen route (``check-eco-wires``): FAIL
~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~

``eco/def_wires.py compare`` of the ECO's final DEF against the frozen
final DEF: 89,138 signal nets kept exactly and 53 with the router's patches;
rewired: 8,399 pins changed, 2,139 new nets, 434 cell moved, 98 cell
resized, 4,388 M1 or M2 wire over a changed cell, 16 of the clock rule, 599
routed again by the pass, and 221 by the router's own choice, where the
check allows none (eco-14: 0). The same comparison on DEFs written from the
first route's database at iteration 64, before the pass, already gives 224
such nets (and on the database after the pass 224), so the first route
rewired them, not the pass or the repair round. eco-14's first route ended
at iteration 10 with none; this one ran on to iteration 64 with its
violations rising from iteration 17 on. Which iterations rewired them was
not read. The next step is a first route that ends before the router
widens its boxes (``ECO_FIRST_END_ITER``, around 16, where 10 violations
were left) followed by the pass; it was not run here (about 2 h 20 min
for the whole ECO). ``ndr-spacing`` passes (9 kept nets with the rule,
16,347 rewired or new nets).

Signed off (se11), against release 1.1's ECO
--------------------------------------------

``signoff run signoff/ide_tx_eco.toml --record`` on eco-16 (se11, 61 min
32 s, beside the own checks, the clock check and the hand-off): SIGNOFF
PASS, 30 checks, and runs/signoff.csv's ECO rows rewritten. It ran a
second time: se10, started beside ``make eco-own-checks``, found no
extraction rules, since that target's ``kit-update`` takes them away before
writing them again; ``make signoff`` now runs those checks with
``KIT_READY=1``. The run with the release bars (``--release``) has not run
on eco-16.

.. list-table::
   :header-rows: 1

   * - figure
     - release 1.1's ECO (eco-14)
     - run
     - eco-16
     - run
   * - setup at SS / TT / FF
     - +28.0 / +117.9 / +144.2 ps
     - se5
     - +26.8 / +110.8 / +137.8 ps (dl_ready to ``u_egress.ghash_count[3]``)
     - se11
   * - hold at SS / TT / FF
     - +34.7 / +18.6 / +9.8 ps
     - se5
     - +30.2 / +15.5 / +8.1 ps
     - se11
   * - worst slew of a signal net (limit 320 ps)
     - 319.5 ps
     - se5
     - 244.7 ps (own extraction, equal to sign-off's)
     - eco-16
   * - hold buffers, serving SI pins
     - not counted (eco-14's database is not kept)
     -
     - 457, 2
     - holdcount-eco16
   * - cell area
     - 13,557.7 um2 (release 1.0's record)
     - runs/signoff.csv
     - 13,068.6 um2
     - se11
   * - standard-cell power, workload / idle
     - 53.82 / 6.43 mW (11.95%)
     - own-eco14
     - 53.49 / 6.43 mW (12.02%); leakage 0.204 / 0.301 mW
     - own-eco16
   * - total power (sign-off, TT workload)
     - 93.45 mW
     - se5
     - 93.12 mW
     - se11
   * - clk insertion SS / FF, skew SS / FF
     - 302.1 / 198.2 ps, 73.1 / 49.1 ps
     - clock-eco14
     - 302.9 / 195.8 ps, 72.5 / 45.9 ps (60 ps target missed at SS)
     - clock-eco16
   * - SLVT share, IR drop
     - 8.0%, 1.96 / 2.39%
     - own-eco14, se5
     - 8.5%, 2.41%
     - own-eco16, se11
   * - cells touched beyond the replacements
     - 0.04% (44)
     - own-eco14
     - 0.16%
     - wires-eco16
   * - nets rewired by the router's own choice (allowed 0)
     - 0
     - eco-14
     - 221: check-eco-wires FAIL
     - wires-eco16

Setup at SS is 1.2 ps below release 1.1's ECO, on an input port path whose
budget counts from the tree's reference register; the round's own view
read +32.0 ps, with the flow's SDC. Still open: the ECO round without the
router's own rewiring (its first route ended before the router widens its
boxes), its sign-off with ``--release``, and ``make signoff
SIGNOFF_FLAGS=--release`` from a clean checkout.
