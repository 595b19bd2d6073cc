Kit update for the ECO
======================

The kit update bans weak SLVT cells and the four-input gates, and raises
wire capacitance. It is taken by ECO on the signed-off database
(``build/flow/results/asap7/ide_tx/base/6_final.odb``, finish-ru4-3, which
passed signoff-5). ``make kit-update`` derives it from the installed ASAP7
kit with ``eco/kit_update.py`` and writes it under ``build/eco/kit``. No kit
file is kept in the repository. ``make eco-kit`` made the ECO database
``build/flow/results/asap7/ide_tx/eco/6_final.odb`` in run eco-5.

Banned cells
------------

The list is built from the cell names of the 88 standard-cell Liberty files
under ``lib/NLDM`` (835 cells over LVT, RVT, SLVT and SRAM). A cell is
banned when it is SLVT with a drive below x2, or when it is a NAND4, NOR4,
AND4 or OR4 of any Vt. The drive is the last xN of the name, with p read as
a decimal point (xp33 = 0.33, x1p5 = 1.5, CKINVDCx5p33 = 5.33).

Tie cells are read at their x1, so TIEHIx1 and TIELOx1 are banned in SLVT.
They have an output stage of the same weak SLVT devices, and the RVT tie
takes the same footprint. Tap, filler and decap cells have no Liberty view
and drive nothing, so they are not banned. Their xN is a width in sites,
and fill and decap are placed again after the ECO.

.. list-table::
   :header-rows: 1

   * - Vt
     - below x2
     - NAND4/NOR4/AND4/OR4
   * - LVT
     - 0
     - 8
   * - RVT
     - 0
     - 8
   * - SLVT
     - 106
     - 8
   * - SRAM
     - 0
     - 8

That is 132 cells, as six SLVT four-input cells (NAND4xp25, NAND4xp75,
NOR4xp25, NOR4xp75, AND4x1, OR4x1) fall under both rules. The same names
are written as a ``set_dont_use`` list in ``dont_use.tcl``.

Wire capacitance
----------------

Capacitance is raised by 10% on M1 to M3 and by 6% on M4 to M7, with
resistance unchanged. In ``setRC_updated.tcl`` only the seven
``set_layer_rc -layer`` lines of those layers differ from the platform's
``setRC.tcl``. The ``set_wire_rc`` averages are left as they are, since
they are not given by layer::

   set_layer_rc -layer M2 -resistance 4.62311E-02 -capacitance 1.84542E-01
   set_layer_rc -layer M2 -resistance 4.62311E-02 -capacitance 2.029962E-01
   set_layer_rc -layer M5 -resistance 1.93005E-02 -capacitance 1.71593E-01
   set_layer_rc -layer M5 -resistance 1.93005E-02 -capacitance 1.818886E-01

In the OpenRCX rules, a row of the OVER, UNDER, OVERUNDER and DIAGUNDER
tables holds spacing, coupling, fringe and resistance. The fringe column
is the capacitance to the ground plane below the nearest neighbour layer,
and the diagonal coupling in DIAGUNDER. Both capacitance columns are scaled
in every table of Metal 1 to 7. RESOVER tables hold spacings and resistance
only, and stay as they are, as do spacing and resistance columns and all
other lines. Rows before and after (Metal 3 OVER 2, Metal 4 OVER 3 UNDER 5,
Metal 7 DIAGUNDER 8, and Metal 8 OVER 7, unchanged)::

   0.018 8.9604e-05 1.92767e-05 0.0156435
   0.018 9.85644e-05 2.12044e-05 0.0156435
   0.024 9.29375e-05 3.84176e-05 0.00901823
   0.024 9.85138e-05 4.07227e-05 0.00901823
   0 0 2.94147e-05 0.00625473
   0 0 3.11796e-05 0.00625473
   0.04 0.000100356 2.35892e-05 0.00422328
   0.04 0.000100356 2.35892e-05 0.00422328

.. list-table::
   :header-rows: 1

   * - layer
     - factor
     - rows changed
     - capacitance rows
   * - M1
     - 1.10
     - 117
     - 160
   * - M2
     - 1.10
     - 213
     - 244
   * - M3
     - 1.10
     - 264
     - 304
   * - M4
     - 1.06
     - 311
     - 340
   * - M5
     - 1.06
     - 323
     - 352
   * - M6
     - 1.06
     - 315
     - 327
   * - M7
     - 1.06
     - 278
     - 278

Rows whose capacitance columns are both zero are left as they are. In all,
1,821 of the file's 4,367 lines differ. Every changed value was compared
with the kit's and lies within rounding of the layer's factor. To see that
OpenRCX reads the new rules, the frozen database was extracted with both
sets (``extract_parasitics`` in one OpenROAD session each, 1 minute and
0.6 GB). The sum of the nets' totals rose from 124.8 pF to 135.2 pF
(+8.3%), between the two factors, over the same 110,092 nets.

The script stops with a non-zero exit on a missing platform, a missing
Liberty, a ``setRC.tcl`` without a layer's capacitance, an unparsed row in
the rules and a layer with no capacitance changed. Each was seen on a
damaged copy of the kit in ``build/eco/test``::

   kit-update: FAIL build/eco/test/kit/bad_rules/rcx_patterns.rules:497: unparsed row '0.018 8.8e-05 oops 0.0148563'
   kit-update: FAIL build/eco/test/kit/no_m5/setRC.tcl: no set_layer_rc capacitance for M5
   kit-update: FAIL no capacitance changed on M7 in build/eco/test/kit/zero_m7/rcx_patterns.rules

Banned instances in the signed-off block
----------------------------------------

``make check-banned ODB=build/flow/results/asap7/ide_tx/base/6_final.odb``
fails, as it must before the ECO::

   SLVT below x2                    6230
   NAND4/NOR4/AND4/OR4              2020
   banned                           7845 of 253882
   FAIL 7845 banned instances of 32 masters

.. list-table::
   :header-rows: 1

   * - kind
     - LVT
     - RVT
     - SLVT
     - total
   * - below x2
     - 0
     - 0
     - 6,230
     - 6,230
   * - NAND4/NOR4/AND4/OR4
     - 1,139
     - 474
     - 407
     - 2,020

405 SLVT AND4x1 and OR4x1 are counted under both kinds. The largest
masters are AO21x1 (1,305), OR3x1 (755) and NAND2x1 (595) in SLVT, and
AND4x1 (574) and OR4x1 (563) in LVT. No NAND4 or NOR4 is used. Three SLVT
scan flops (SDFHx1) are banned too. The block has 110,102 standard cells
besides fill, decap and taps, so the banned ones are 7.1% of them, and 6%
is 6,606 cells beyond the replacements.

Check of ECO changes
--------------------

``scripts/check_eco_changes.tcl`` reads the frozen and the ECO database.
Macros (master, origin, orientation and status), every block pin's shapes
and the die and core must be equal. Standard cells count as touched when
added, removed, resized or moved. Those whose frozen master is banned, and
cells added under the prefix ``eco_banned_`` to rebuild a four-input gate,
are counted apart as banned replacements. The rest may touch at most 6% of
the frozen standard cells. Fill, decap and tap cells are not counted, since
fill and decap are placed again after the ECO.

``make check-eco-changes-faults`` runs it on four cases:

.. list-table::
   :header-rows: 1

   * - ECO database
     - banned
     - rest
     - verdict
   * - frozen database itself
     - 0
     - 0 (0.00%)
     - pass
   * - banned SLVT swapped to RVT
     - 6,012 resized
     - 0 (0.00%)
     - pass
   * - ``u_ghash/u_hkey_bank/u_macro`` moved 1 um east
     - 0
     - 0 (0.00%)
     - fail
   * - every fifteenth cell moved one site
     - 408 moved
     - 6,922 moved (6.30%)
     - fail

::

   FAIL macro u_ghash/u_hkey_bank/u_macro: fakeram7_128x64 224930 115056 R0 FIRM, now fakeram7_128x64 225930 115056 R0 FIRM
   FAIL 6.30% of standard cells touched beyond the banned replacements, limit 6.0%

Each check read the two databases in 13 s and 1.2 GB with two threads.

Sign-off configuration
----------------------

``signoff/ide_tx_eco.toml`` takes the locked limits, modes, crossings and
macros of the signed-off block. Its database and GDS are those of the
variant named by ``database`` (``eco`` by default), so ``-D database=base``
times the frozen block on the updated kit. SS, TT and FF each name the
updated rules with ``rcx``. ``[frozen]`` starts from the signed-off
database and keeps ports, pins, pin order and outline. Equivalence and the
RTL compare run against the frozen synthesized netlist and the RTL, as for
the signed-off block.

Cost of the update on the signed-off block
------------------------------------------

The run eco-base times the frozen block (finish-ru4-3) on the updated kit:
``signoff run signoff/ide_tx_eco.toml -D database=base --only
parasitics,corners,slack,electrical,clocks,power,ir``. Extraction with the
updated rules raised the wire capacitance to 135.1 pF at every corner. All
seven checks passed, so the frozen block would still meet every timing,
slew and drop limit on the updated kit. The own checks were run on the same
parasitics.

.. list-table::
   :header-rows: 1

   * - figure
     - installed kit (signoff-4)
     - updated kit (eco-base)
   * - setup, func at SS
     - +46.4 ps
     - +23.0 ps
   * - setup, func at TT and FF (rst_n to tl_ready)
     - +119.4 ps, +145.2 ps
     - +118.0 ps, +144.4 ps
   * - setup, shift at SS
     - +623.1 ps
     - +618.1 ps
   * - hold at SS, TT and FF
     - +32.5 ps, +14.7 ps, +4.2 ps
     - +33.9 ps, +15.7 ps, +5.0 ps
   * - round path at SS (own check)
     - +73.3 ps
     - +51.0 ps
   * - GHASH loop at SS (own check)
     - +192.9 ps
     - +167.1 ps
   * - clk insertion and skew at SS (own check)
     - 298.7 ps, 72.6 ps
     - 301.9 ps, 72.3 ps
   * - clk insertion and skew at FF (own check)
     - 194.6 ps, 47.2 ps
     - 197.6 ps, 48.0 ps
   * - static IR drop, VDD and VSS
     - 1.94%, 2.36%
     - 1.97%, 2.39%
   * - power on the workload at TT
     - 92.76 mW
     - 93.57 mW

The update costs the worst setup path 23.4 ps and the round path 22.3 ps,
both within the 55 ps that the specification keeps for it. The worst path
at SS is the same in both (``u_framer/header_read[0]`` to the address of
counter bank 0). The round path now reads 51.0 ps, under the freeze
reserve, which is expected once the reserve has been spent. Hold improves
slightly because the added capacitance slows the data more than the tree.

ECO round
---------

``eco/kit_eco.tcl`` takes the update on a routed database in one OpenROAD
session, and ``make eco-kit`` runs it on the signed-off database. It reads
both corners' Liberty, the database (``ECO_IN``), the updated
``setRC_updated.tcl`` and the functional SDC with scan free and the clocks
propagated, and sets the banned cells and the flow's own list as
``dont_use``. The routed wires are extracted with the updated rules and the
SPEF is read at both corners. The banned instances are then replaced, the
block is repaired, and ``flow/eco_route.tcl`` legalizes, rewires and fills.
The result is written as ``6_1_fill.odb`` and ``6_1_fill.sdc`` (a copy of
the frozen SDC) of FLOW_VARIANT ``eco``, which the flow's ``do-6_report``
and ``do-gds`` finish with the updated rules (``RCX_RULES`` and
``LAYER_PARASITICS_FILE``). With ``ECO_SKIP_ROUTE=1`` the script legalizes
the edits itself, writes ``build/eco/trial/kit_eco_unrouted.odb`` and
reports timing with the changed nets estimated.

.. list-table::
   :header-rows: 1

   * - variable
     - default
   * - ``ECO_IN``
     - ``build/flow/results/asap7/ide_tx/base/6_final.odb``
   * - ``ECO_OUT``
     - ``build/flow/results/asap7/ide_tx/eco/6_1_fill.odb``, or the trial
       database with ``ECO_SKIP_ROUTE=1``
   * - ``ECO_REPORTS``
     - ``build/eco/reports``, or ``build/eco/trial``
   * - ``ECO_SETUP_MARGIN``, ``ECO_HOLD_MARGIN``
     - 30 ps, 10 ps (``ECO_HOLD_MARGIN`` holds for every endpoint but
       the scan hops)
   * - ``ECO_HOLD_MARGIN_SI``, ``ECO_SLEW_MARGIN``
     - 1 ps for the scan hops, 26% below the slew limit (derived in
       ``eco_margins.rst``; release 1.1 repaired the scan hops to 10 ps and
       the slew to the limit itself)
   * - ``ECO_THREADS``
     - 4 (``make eco-kit`` gives the flow's 8)
   * - ``ECO_ROUTE``
     - rewired nets only; ``all`` routes every signal net again, as
       ``make eco-kit`` sets

Each timing state is reported twice, as the flow reads the SDC (scan free)
and with scan held off as in the functional mode of sign-off. The round
path (endpoints ``u_ring/g_unit*u_round/state*/D``) and the GHASH loop
(``u_ghash/*/D``) are reported apart.

Slack is read once, before any edit. A banned SLVT cell below x2 is swapped
in place for its twin of the same footprint: RVT where its setup slack is
at least 150 ps, else LVT. No SLVT x2 cell has the footprint of its x1. A
four-input gate is rebuilt as a three-input gate and a two-input gate of
the same kind (AND4 as AND3 and AND2, OR4 as OR3 and OR2), and the input of
least slack drives the two-input gate. The new cells keep the old Vt (LVT
for SLVT), take SLVT x2 below 50 ps of slack, and are named
``eco_banned_<n>``. They are placed side by side at the old location and
legalized with every unchanged cell locked. The repair then runs with the
banned cells and the flow's list excluded, a setup margin of 30 ps (what
the update took from the worst path of the second pass) and the hold margin
of 10 ps of the repair stage.

ECO of the signed-off block
---------------------------

Run eco-5 (``make eco-kit``, 8 threads) read finish-ru4-3. With the updated
rules the worst paths read, before any edit (ps, functional view):

.. list-table::
   :header-rows: 1

   * - corner
     - setup
     - hold
     - round path
     - GHASH
   * - slow
     - +23.0
     - +33.9
     - +51.0
     - +156.8
   * - fast
     - +144.4
     - +5.0
     - +472.8
     - +375.5

No pin was over the slew or capacitance limit. The figures agree with
eco-base, whose sign-off extraction gave +23.0 ps at SS.

.. list-table::
   :header-rows: 1

   * - replacement
     - instances
   * - SLVT below x2 to the RVT twin
     - 4,202
   * - SLVT below x2 to the LVT twin
     - 1,623
   * - AND4 as AND3 and AND2
     - 1,162
   * - OR4 as OR3 and OR2
     - 858
   * - NAND4, NOR4
     - 0

The 2,020 rebuilt gates gave 4,040 new cells. The repair then worked on
Steiner estimates of the changed nets: ``repair_design`` found 3 slew
violations and added 5 buffers, ``repair_timing -setup`` with its 30 ps
margin took 86 endpoints from -65.8 ps (counter bank 0's address, on
estimates) to +31.0 ps by resizing 49 cells (16 up, 33 Vt) and swapping
pins on 2, and ``repair_timing -hold`` added 3 hold buffers. Legalization
moved 9,903 new or resized cells, at most 13.0 um, and HPWL rose 0.15%.

Routing
~~~~~~~

The first try (eco-4) rewired the 10,903 nets of changed cells over the
kept wires of the rest, and its detailed route reached 2.36 M violations in
its first iteration, so it was stopped (``runs/route_eco.rst``). eco-5
routed every signal net again from the guides of the incremental global
route, on the ECO's placement::

   [INFO DRT-0199]   Number of violations = 38980.
   [INFO DRT-0199]   Number of violations = 6639.
   [INFO DRT-0199]   Number of violations = 5585.
   [INFO DRT-0199]   Number of violations = 130.
   ...
   eco: 0 violations after detailed route

The detailed route took 1 h 14 min 51 s and 35.1 GB at its peak (the
block's own route: 1 h 6 min, 36.2 GB), and the wire length came to
700,243 um against 698,891 um. The session was held for 48 minutes before
its detailed route while signoff-5 ran, so ``make eco-kit`` took 2 h 25 min
in all, of which about 1 h 36 min were work. The flow's final report and
GDS took 20 s and 3 minutes.

Timing on the new wires, with the updated rules (ps, functional view):

.. list-table::
   :header-rows: 1

   * - corner
     - setup
     - hold
     - round path
     - GHASH
   * - slow
     - +15.4
     - +34.0
     - +17.5
     - +128.0
   * - fast
     - +144.5
     - +9.6
     - +463.4
     - +351.6

The round path lost 33.5 ps to the ECO, more than the repair's estimate
(+31.0 ps): routed again, two of its nets in ``g_unit[1]`` hang 14.8 fF
and 16.8 fF on an AO32x1 and an XNOR2x1 (232 ps and 211 ps of slew), whose
SLVT x1 forms the update bans. No slew limit is broken, and the worst path
of the block stays positive.

Checks on the ECO database
~~~~~~~~~~~~~~~~~~~~~~~~~~

::

   banned                              0 of 256123
   PASS no banned instances

   change         banned       rest
   added            4040          8
   removed          2020          0
   resized          5825         30
   moved               0          0
   touched         11885         38   of 110102 standard cells
   share          10.79%      0.03%
   PASS no macro or pin moved, 0.03% touched beyond the banned replacements, limit 6.0%

The 8 cells added beyond the replacements are the repair's 5 buffers and
3 hold buffers. The own checks on the ECO database (own-eco5, ``make eco-own-checks``
with the sign-off's parasitics for the clock check) all passed:
SLVT share 8.0% (limit 35%), scan shift through all eight chains (8,250
flops), floorplan check 0 failures, clk insertion 302.1 ps at SS and 198.0
ps at FF with skew 72.7 ps and 48.6 ps, and idle power 11.95% of the
workload (6.43 of 53.81 mW, 100.00% of pins annotated) with 100.00
tx_busy_pct in the gate-level workload run on the ECO netlist with its
updated parasitics. The round-path reserve is a figure at freeze and is
not judged on the ECO database: the round path reads +17.5 ps and the GHASH
loop +172.0 ps at SS.

Sign-off
~~~~~~~~

The whole run se1 (``signoff run signoff/ide_tx_eco.toml -j 6 --record``)
passed 29 checks and erred on one::

   PASS  frozen       4 of 4 items passed
   PASS  equiv        6 of 6 items passed
   PASS  slack        42 of 42 items passed
   PASS  mutants      2 of 2 items passed
   ERROR rtl          0 of 1 items passed, 2808 s
        error run: read_slang: yosys had not finished after 45 minutes (patience = 3 triples every time-out)
   SIGNOFF FAIL ide_tx_eco (not signed off): 29 passed; failed: rtl; not applicable: antenna, rebuilt, levels, record

The rtl compare read the RTL while the run's other checks and the own
checks beside it held the machine's memory, and 28 GB of swap were in use,
so its read ran past the 45 minutes that patience 3 gives. Both
configurations now have patience 4. The check was then run alone (se1-rtl)
with the new patience: it passed, 7 of 7 items in 27 minutes, with 447 of
25,880 compare points resting on 20,000 random cycles (the GHASH carry
registers, as on the frozen block). The ECO database therefore has every
check passed, but in two runs, and no whole run with SIGNOFF PASS yet. Setup at SS is +15.4 ps
(``u_keyslot/event_commit`` to a hold-off queue's head state), hold +9.6 ps
at FF, static drop 1.96% on VDD and 2.40% on VSS, and the worst slew
318.6 ps against the 320 ps limit, at an S-box input of ``g_unit[1]``.
Equivalence proved all 8,257 registers against the frozen synthesized
netlist, and ``[frozen]`` found no change of ports, pins, pin order or
outline. The figures of se1 are in ``runs/signoff.csv`` under
``ide_tx_eco``.

Two later whole runs with the release bars followed (runs/release.rst): se2
erred on rtl in the same way, its read running past the 60 minutes of
patience 4 beside the release run's synthesis, and se3, with patience 6,
ended in SIGNOFF PASS with 31 checks passed and the same figures. The ECO
database has had a whole run with SIGNOFF PASS since se3.

Hand-off
~~~~~~~~

``make handoff`` wrote the views of the ECO database under
``build/handoff`` (591 MB) with se1's SPEF, one OpenROAD session a corner.
The fast Liberty gives dl_valid a clock-to-output of 272.6 ps at the
smallest load, against 451.1 ps in the slow one, so the fast view carries
its own corner's delays. The SDC files source nothing, and their port
budgets are numbers (dl_ready: 159.1 ps minimum and 559.1 ps maximum at
FF).

Three cases
-----------

.. list-table::
   :header-rows: 1

   * - target
     - frozen, installed kit
     - frozen, updated kit
     - ECO routed whole (release 1.0), updated kit
     - ECO over kept wires (release 1.1), updated kit
   * - setup, func at SS
     - +46.4 ps
     - +23.0 ps
     - +15.4 ps
     - +28.0 ps
   * - setup, func at TT and FF (rst_n to tl_ready)
     - +119.4 ps, +145.2 ps
     - +118.0 ps, +144.4 ps
     - +118.3 ps, +144.5 ps
     - +117.9 ps, +144.2 ps
   * - setup, shift at SS
     - +623.1 ps
     - +618.1 ps
     - +618.8 ps
     - +618.1 ps
   * - hold at SS, TT and FF
     - +32.5, +14.7, +4.2 ps
     - +33.9, +15.7, +5.0 ps
     - +34.0, +17.8, +9.6 ps
     - +34.7, +18.6, +9.8 ps
   * - slew and capacitance
     - met
     - met
     - met (worst slew 318.6 ps)
     - met (worst slew 319.5 ps)
   * - round path and GHASH loop at SS (own check)
     - +73.3 ps, +192.9 ps
     - +51.0 ps, +167.1 ps
     - +17.5 ps, +172.0 ps
     - +34.8 ps, +169.7 ps
   * - clk insertion at SS and FF (own check)
     - 298.7 ps, 194.6 ps
     - 301.9 ps, 197.6 ps
     - 302.1 ps, 198.0 ps
     - 302.1 ps, 198.2 ps
   * - clk skew at SS and FF (own check)
     - 72.6 ps, 47.2 ps
     - 72.3 ps, 48.0 ps
     - 72.7 ps, 48.6 ps
     - 73.1 ps, 49.1 ps
   * - static IR drop, VDD and VSS
     - 1.94%, 2.36%
     - 1.97%, 2.39%
     - 1.96%, 2.40%
     - 1.96%, 2.39%
   * - power on the workload at TT
     - 92.76 mW
     - 93.57 mW
     - 93.44 mW
     - 93.45 mW
   * - standard-cell idle power (own check)
     - 12.17%
     - 12.05%
     - 11.95%
     - 11.95%
   * - gate-level tx_busy_pct (own check)
     - 100.00
     - 100.00
     - 100.00
     - 100.00
   * - SLVT share (own check)
     - 13.8%
     - 13.8%
     - 8.0%
     - 8.0%
   * - banned instances
     - none banned
     - 7,845
     - 0
     - 0
   * - cells touched beyond the banned replacements
     - 0.04% (44)
     -
     -
     - 0.03% (38)
   * - wire length
     - 698,891 um
     - 698,891 um
     - 700,243 um
     - 700,320 um
   * - routing, DRC, LVS
     - passed
     - not run
     - passed
     - passed
   * - runs
     - signoff-5, own-5
     - eco-base, own checks on its parasitics
     - se1, se1-rtl, own-eco5
     - se5, own-eco14, clock-eco14, reserve-eco14

The frozen block on the updated kit still meets every limit but the freeze
reserve, which the update is allowed to spend. The ECO of release 1.0
(eco-5, ``ECO_ROUND=all``) removes every banned cell at a further cost of
7.6 ps on the worst path and 33.5 ps on the round path, because the LVT and
RVT twins of the banned SLVT x1 cells are slower and the block was routed
again. The ECO of release 1.1 (eco-14, ``ECO_ROUND=kept``, the last column)
makes the same replacements, keeps the wires of 97,185 signal nets exactly
and routes only the rest, with the repair estimated on the updated wire RC
and a repair round on its own routed database: the worst path gains 12.6 ps
and the round path 17.3 ps against eco-5, hold at FF 0.2 ps, and the worst
slew comes 0.9 ps closer to its limit (runs/route_eco.rst, "Signed off:
eco-14 against eco-5"). The idle power case of the middle column
used the frozen netlist with eco-base's TT parasitics.

Trial on the second routed pass
-------------------------------

Before the third pass, ``ECO_SKIP_ROUTE=1`` ran the edits and repair on
``build/pass2/6_final.odb`` (finish-ru4-2) in 5 to 6.5 minutes on four
threads with a peak of 4.2 GB. The update took that block's worst path
from +34.1 to +3.8 ps and its round path from +42.1 to +17.1 ps, with 63
pins over the slew limit. The ECO replaced 7,933 banned instances (4,291
RVT and 1,721 LVT twins, 1,111 AND4 and 810 OR4 rebuilt), touched 0.08%
beyond them, and estimated +30.9 ps after the repair. Estimates from global
routes were tried first and stopped the repair (RSZ-0074) on the net of a
swapped cell, so changed nets are estimated from Steiner trees.

Not checked
-----------

Release 1.0's ECO database (eco-5) has no ECO round of its own after the
route, so its round path keeps the +17.5 ps it routed to; release 1.1's
(eco-14) has one, the repair round on its own routed database, and its round
path is +34.8 ps. The release run (runs/release.rst) rebuilt eco-5 from a
clean checkout in rel-2, equal to eco-5 by md5, and signed it off with the
release bars. The cell check was not tried on a moved pin or a changed
outline. ``setRC_updated.tcl`` was compared with the platform's file and
sourced by the ECO session. Release 1.0's repair estimates changed nets with
the platform's average wire RC, which the update leaves unchanged; the round
over kept wires (``ECO_ROUND=kept``, release 1.1) scales it by the update's
change per layer, weighted by the frozen route's wire on each layer
(``build/eco/kit/wire_rc_updated.tcl``: signal capacitance x1.08235, clock
x1.08243, eco-7). The cause of the diverging route over kept wires was the
ECO's session extracting the frozen database itself, which rewrote every
routed wire before the route (runs/route_eco.rst, "The cause"); eco-5 is not
affected, since its round destroys every signal wire before the route.
Release 1.1's database (eco-14) was made by ``make eco-kit
ECO_ROUND=kept`` on rebuild-2's frozen database and signed off by se5 with
the release bars; the release run rel-3 (``make signoff`` from a clean
clone) made it again byte for byte and signed it off with the same figures
(runs/release.rst).
