Kit update for the ECO
======================

The kit update bans weak SLVT cells and the four-input gates, and raises
wire capacitance. It is taken by ECO on the signed-off database
(``build/flow/results/asap7/ide_tx/base/6_final.odb``). ``make kit-update``
derives it from the installed ASAP7 kit with ``eco/kit_update.py`` and
writes it under ``build/eco/kit``. No kit file is kept in the repository.
The ECO itself has not been run.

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

   SLVT below x2                    6377
   NAND4/NOR4/AND4/OR4              1921
   banned                           7933 of 253899
   FAIL 7933 banned instances of 29 masters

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
     - 6,377
     - 6,377
   * - NAND4/NOR4/AND4/OR4
     - 1,066
     - 487
     - 368
     - 1,921

365 SLVT AND4x1 and OR4x1 are counted under both kinds. The largest
masters are AO21x1 (1,446), OR3x1 (782) and NAND2x1 (644) in SLVT, and
AND4x1 (551) and OR4x1 (515) in LVT. No NAND4 or NOR4 is used. The block has
109,950 standard cells besides fill, decap and taps, so the banned ones are
7.2% of them, and 6% is 6,597 cells beyond the replacements.

The 6,012 banned SLVT cells that are not four-input gates have an RVT twin
of the same footprint. A copy with them swapped in place
(``eco/plant_change.tcl``, ``CHANGE=swap``) left 1,921 banned instances,
all four-input gates, and its SLVT share fell from 14.0% to 8.5%
(``check-vt``, limit 35%).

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
macros of the signed-off block. Its database and GDS are
``build/flow/results/asap7/ide_tx/eco/6_final.odb`` and ``6_final.gds``.
SS, TT and FF each name the updated rules with ``rcx``. ``[frozen]`` starts
from the signed-off database and keeps ports, pins, pin order and outline.
Equivalence and the RTL compare run against the frozen synthesized netlist
and the RTL, as for the signed-off block. ``signoff validate`` accepts it.
It has not been run.

Not checked
-----------

The ECO has not been made, so neither check has seen an ECO database, and
``check-banned`` has not been seen to pass. The cell check was not tried on
a moved pin or a changed outline. Whether the sign-off's lock accepts a
configuration of another name on the same locked limits, and whether its
corner check takes the updated rules as maximum RC at SS and minimum RC at
FF, is known only from a run. ``setRC_updated.tcl`` was compared with the
platform's file but not sourced, since ``set_layer_rc`` needs a linked
design.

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
     - 30 ps, 10 ps
   * - ``ECO_THREADS``
     - 4

Each timing state is reported twice, as the flow reads the SDC (scan free)
and with scan held off as in the functional mode of sign-off. The round
path (endpoints ``u_ring/g_unit*u_round/state*/D``) and the GHASH loop
(``u_ghash/*/D``) are reported apart.

Cost of the update
~~~~~~~~~~~~~~~~~~

On the second routed pass (``build/pass2/6_final.odb``, the same database
as the signed-off one), extracted with the updated rules, the worst paths
read (ps):

.. list-table::
   :header-rows: 1

   * - view
     - corner
     - setup
     - hold
     - round path
     - GHASH
   * - flow
     - slow
     - +3.8
     - -28.8
     - +17.1
     - +126.9
   * - flow
     - fast
     - +162.2
     - -18.5
     - +455.4
     - +424.7
   * - functional
     - slow
     - +3.8
     - +38.0
     - +17.1
     - +126.9
   * - functional
     - fast
     - +162.2
     - +5.7
     - +455.4
     - +424.7

With the kit's rules the same database had +34.1 ps on its worst path
(``u_keyslot/cmd_done``) and +42.1 ps on the round path, so the update
costs 30.3 ps and 25.0 ps at SS. The worst round path starts at a
``state`` register whose INVx1 drives ten S-box inputs at a slew of 334 ps::

   10   21.36  333.74  211.18  580.54 ^ u_ring/g_unit[3].g_middle.u_round/_1313_/Y (INVx1_ASAP7_75t_R)

63 pins exceed the slew limit of 320 ps at SS, none the capacitance
limit. The worst is an S-box input of the round path at 376 ps
(``u_ring/g_unit[1].g_middle.u_round/g_sbox[10].u_sbox``). The hold misses of the flow view
are the scan inputs into the chain heads, known from the repair stage on
the routed block.

Replacements
~~~~~~~~~~~~

Slack is read once, before any edit. A banned SLVT cell below x2 is swapped
in place for its twin of the same footprint: RVT where its setup slack is
at least 150 ps, else LVT. No SLVT x2 cell has the footprint of its x1. A
four-input gate is rebuilt as a three-input gate and a two-input gate of
the same kind (AND4 as AND3 and AND2, OR4 as OR3 and OR2), and the input
of least slack drives the two-input gate. The new cells keep the old Vt
(LVT for SLVT), take SLVT x2 below 50 ps of slack, and are named
``eco_banned_<n>``. They are placed side by side at the old location and
legalized with every unchanged cell locked.

.. list-table::
   :header-rows: 1

   * - replacement
     - instances
   * - SLVT below x2 to the RVT twin
     - 4,291
   * - SLVT below x2 to the LVT twin
     - 1,721
   * - AND4 as AND3 and AND2
     - 1,111
   * - OR4 as OR3 and OR2
     - 810
   * - NAND4, NOR4
     - 0

The 1,921 rebuilt gates give 3,842 new cells.

Repair
~~~~~~

The repair runs with the banned cells and the flow's list excluded. The
setup margin is 30 ps, which wins back what the update took from the worst
path (30.3 ps) for the detailed route, whose new wires replace the ones
extracted here. The hold margin is the 10 ps of the repair stage on the
routed block. Nets of touched cells are estimated from Steiner trees, the
others keep the extracted parasitics.

.. list-table::
   :header-rows: 1

   * - step
     - result
   * - ``repair_design``
     - 28 slew violations, 48 buffers, 8 cells resized
   * - ``repair_timing -setup``
     - 232 endpoints below the margin, 40 cells resized (20 up, 20 Vt),
       1 buffer, 3 pin swaps
   * - ``repair_timing -hold``
     - 11 endpoints, 14 hold buffers
   * - legalization
     - 9,933 cells free to move, largest move 11.8 um, HPWL +0.1%

A trial with a 20 ps margin (before the SDC left the reset bypass to
``ring_out_frame`` untimed) ended at +19.0 ps with 25 cells resized.

Trial on the second routed pass
~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~

``ECO_SKIP_ROUTE=1 ECO_IN=build/pass2/6_final.odb`` took 5 to 6.5 minutes on
four threads, with a peak of 4.2 GB, of which the extraction and the report
before any change take about 4 minutes. ``make eco-kit ECO_SKIP_ROUTE=1
FROZEN_ODB=build/pass2/6_final.odb`` gave the same counts and slack, so the
target's trial path has been run too. The three checks on
``kit_eco_unrouted.odb`` passed::

   banned                              0 of 116945
   PASS no banned instances

   change         banned       rest
   added            3842         63
   removed          1921          0
   resized          6012         27
   moved               0          0
   touched         11775         90   of 109950 standard cells
   share          10.71%      0.08%
   PASS no macro or pin moved, 0.08% touched beyond the banned replacements, limit 6.0%

   PASS SLVT share 8.1%, limit 35.0%

The 63 added cells are the repair's buffers. The SLVT share fell from
14.0% to 8.1% (LVT 43.7%, RVT 48.2%). Timing after the repair, with the
10,520 nets of new, moved and resized cells estimated and the rest as
extracted (ps):

.. list-table::
   :header-rows: 1

   * - view
     - corner
     - setup before
     - setup after
     - hold before
     - hold after
     - round path after
   * - flow
     - slow
     - +3.8
     - +31.4
     - -28.8
     - +12.8
     - +31.7
   * - flow
     - fast
     - +162.2
     - +162.2
     - -18.5
     - +10.1
     - +459.4
   * - functional
     - slow
     - +3.8
     - +30.9
     - +38.0
     - +38.0
     - +31.9
   * - functional
     - fast
     - +162.2
     - +162.2
     - +5.7
     - +10.2
     - +442.7

No pin is over the slew or capacitance limit after the repair, and the
GHASH loop keeps +156.8 ps at SS.

Not checked in the ECO round
~~~~~~~~~~~~~~~~~~~~~~~~~~~~

The detailed route was not run, so the figures after the repair are
estimates on an unrouted database, and ``make eco-kit`` has not run the
routing half, the flow's finish steps or the final extraction. The
routing half rewires the nets of every changed cell, the 6,012 Vt twins in
place included, and its detailed route did not converge in the repair
stage on the routed block. Estimates from global routes were tried first
and stopped the repair (RSZ-0074) on the net of a swapped cell. The
Steiner estimates use the platform's average wire RC, which the update
leaves unchanged, so the changed nets are estimated without the added
capacitance. Shift mode and sign-off were not run on the ECO database.
