Repair stage on the routed block
================================

signoff-1 left four misses that belong to the routed block rather than to
the flow's earlier stages: 15 scan ports without a buffer (the flow
buffered the ports while the scan ports were under case analysis), the
hold of the scan inputs into the chain heads in shift mode (the functional
SDC leaves the scan ports free, so no stage saw a budget on them) and a few
nets over the 320 ps slew limit at SS. ``flow/hooks/route_eco.tcl``
repairs them on the router's database: it extracts the wires (RCX, read at
both corners), removes the fill, inserts a BUFx2 at each port that meets
logic directly, gives the scan inputs the shift mode's hold budget, runs
``repair_design`` and ``repair_timing -hold`` (10 ps margin), legalizes,
destroys the wires of every net whose cells were added, moved or resized
and routes incrementally, then fills again.

.. list-table::
   :header-rows: 1

   * - run
     - database
     - port buffers
     - slew buffers
     - hold buffers
     - cells touched
     - detailed route
   * - eco-trial-1
     - route-ru4-2
     - 16
     - 20 (10 nets)
     - 338 (20 ps margin)
     - 917
     - not reached (first version stopped after the repair)
   * - eco-trial-2
     - route-ru4-2
     - 16
     - 20 (10 nets)
     - 10 (10 ps margin)
     - 67
     - stopped at 20% of the first iteration, 0 violations, 34 GB, to free memory for route-ru4-4
   * - eco-1
     - route-ru4-4
     - 16
     - 13 (7 nets)
     - 11
     - 59
     - stopped at 40% of the first iteration, 1,563,645 violations, 43.6 GB

The first trial read the extracted parasitics at one corner only, which
gave 2,535 false hold misses and 338 buffers. With the SPEF read at both
corners the hold misses were the scan inputs alone (9 endpoints). The steps
after the router (fill, supply connection, extraction, reports) were run
once on the unrouted repair and passed.

In eco-1 the router's first iteration swept the whole block, as the full
route does, and jumped from 0 to over 1.5 million violations between 20%
and 30% of it while its memory rose from 34 to 43.6 GB::

   Completing 20% with 0 violations.
   elapsed time = 00:03:25, memory = 34366.02 (MB).
   Completing 30% with 1563645 violations.
   elapsed time = 00:05:32, memory = 43433.14 (MB).

The cause is not found yet. The stage calls ``detailed_route`` without the
flow's own arguments and guides, and the destroyed nets may leave routes
that the router then treats as unrouted. The stage is therefore not on the
path to GDS: ``make eco`` still runs it into ``5_eco.odb``, which nothing
reads, and the four misses stay on the pending list with the figures of the
routed block that finish-ru4-2 took to GDS.

Cause and fix
-------------

The router's log of eco-1 shows the same track assignment as a full route
(502,340 vertical wires against 502,187 in route-ru4-4) from 1,063,860
guides: ``global_route -end_incremental`` leaves a guide on every net, and
``detailed_route`` routes every net that has a guide, over the wires that
the stage kept. The new wires then met the old ones everywhere.

``flow/eco_route.tcl`` now holds the routing half of a round: the cells that
did not change are locked around ``detailed_placement``, the wires of the
nets of new, resized or moved cells are destroyed (a Vt swap in place keeps
its wires), the incremental global route ends, the guides are taken off
every net that keeps its wires, and ``detailed_route`` runs with the flow's
own arguments (``-droute_end_iter 64``).

.. list-table::
   :header-rows: 1

   * - run
     - database
     - cells changed
     - nets rewired
     - guides
     - track-assignment wires
     - detailed route
   * - eco-2
     - route-ru4-4
     - 40
     - 67
     - 1,063,849 (all nets)
     - 502,334
     - 0 violations at 20%, stopped at 40.6 GB by the memory guard
   * - eco-3
     - route-ru4-4
     - 40
     - 67
     - 541
     - 267
     - 0 violations at 10% and 20%, stopped at 33.3 GB by the memory guard

In eco-3 the wiring work fell to that of the 67 nets, but the first
iteration still sweeps the whole die, with the memory of a full route
(19.0 GB at 10%, 33.3 GB at 20%, 3 min 28 s in). Both trials ran beside the
third pass's global route and were stopped by a guard that ends the trial
when less than 4 GB of memory is left, so the round has not yet run to its
end. It must run alone, like the full detailed route.

Kept wires at scale
-------------------

The kit-update ECO (eco-4, ``make eco-kit`` on finish-ru4-3) gave the
routing half its first large edit: 9,903 cells new, moved or resized, of
them 5,673 Vt swaps in place, and 10,903 nets rewired. Global route's
incremental end also rerouted the nets of the swapped cells, so 14,207 more
nets lost their wires, and 87,191 routed nets kept theirs with no guide.
Track assignment laid 287,305 wires, a third of a full route. The first
iteration then went the way of eco-1::

       Completing 20% with 0 violations.
       Completing 30% with 1051009 violations.
       Completing 60% with 1687600 violations.
       Completing 80% with 2356617 violations.

The full route of the same block had 8,305, 16,868 and 24,430 at those
marks. The count grows at each of the router's batch boundaries, across
the whole die, not in one place, and the run was stopped before the end of
its first iteration. Three rounds over kept wires have now failed or not
finished on this block (eco-1 with guides on every net, eco-3 stopped by the
memory guard, eco-4). The DRC report of the first iteration was not
written, so the rule behind the count is not known.

The round therefore routes the whole block again when ``ECO_ROUTE=all``:
every signal wire is destroyed after the edits, every net keeps the guide
of the incremental global route, and ``detailed_route`` runs with the
flow's arguments. This is a full detailed route of the block on the
unchanged placement, so it costs the time and memory of one (1 h 17 min
and 37.1 GB in route-ru4-5). ``make eco`` and ``make eco-kit`` both set it.

Kept wires, the cause looked for
--------------------------------

The installed OpenROAD documents ``global_route`` and ``detailed_route`` by
their arguments only (``help``); ``man global_route`` answers that no page
is installed (UTL-0100), and the flow's manual does not describe the
incremental route. What the router does with a net that keeps its wires and
has no guide was therefore measured.

On the platform's small example design (study-1, ``make kept-wire-study``:
the stock flow routes it to 0 violations under build/study, then four cases
of ``eco/kept_wire_study.tcl``, 5 min 18 s in all):

- A net with wires and no guide is read with its wires, gets no track and
  is not routed again; a violation on it is never mended, so it stays from
  one iteration to the next. A net with wires and a guide is ripped up and
  routed again.
- Read back with no edit and a guide on one net only, the routed database
  gives 4 violations in the first iteration, all on the clock net
  ``clknet_0_clk``::

     violation type: Metal Spacing
        srcs: inst:clkbuf_2_1__f_clk net:clknet_0_clk
        bbox = (2.8480, 4.9050) - (2.8620, 4.9230) on Layer M1
     violation type: Metal Spacing
        srcs: net:clknet_0_clk
        bbox = (2.8260, 4.9520) - (2.8620, 4.9860) on Layer M1

  The clock tree's nets carry the non-default rule CTS_NDR_0 (twice the
  spacing: 36 nm on M1). The router laid their pin vias with the default
  rule (TAPER in the DEF), reads them back with the rule, checks each at 36
  nm against its own pin and cell, and writes them back without TAPER.
  With the rule taken off, or with its M1 spacing set to the layer's own
  18 nm, the read-back count is 0. With the rule taken off for the whole
  route, the new wires came 0.024 um from a kept clock wire on M4 (rule
  0.048 um), so only M1 is relaxed.
- A Vt twin swapped in place between ``global_route -start_incremental`` and
  ``-end_incremental`` makes the global route take the wires off the cell's
  nets: 30 swaps lost the wires of 61 nets, which the detailed router then
  routes again among the kept wires.
- With both mended in ``flow/eco_route.tcl`` (the wires of the Vt-swapped
  nets copied to wires of no net and put back after the global route; the
  rules' M1 spacing relaxed for the route alone, and the kept nets with a
  rule given back their wires as they were), 30 Vt swaps and 10 resized
  cells route to 0 violations in two iterations: 411 nets kept their
  routing statements exactly, 20 were rewired because a cell on them moved
  or changed, none by the router's own choice (``eco/def_wires.py compare``,
  PASS), and no new wire is nearer to a kept clock wire than the rule's
  spacing (``ndr-spacing``, PASS).

On the block, from the frozen database of rebuild-1 (equal to finish-ru4-3
by md5), alone on the machine but for the overlap noted:

- eco-6 ran release 1.0's round over kept wires (``flow/eco_route.tcl`` of
  51c68fa) on the kit-update edit, with the DRC report asked for after the
  first iteration. 9,903 cells changed (5,673 Vt swaps), 10,903 nets were
  rewired, 87,166 nets kept their wires without a guide, 25 of them clock
  nets with a rule, and 14,215 nets had no wires after the global route
  (the Vt swaps' nets and nets of one pin). Pin access took 10 min 37 s.
  The first iteration went as in eco-4, to the same count::

     Completing 20% with 0 violations.
     Completing 30% with 1051009 violations.
     Completing 50% with 1051009 violations.
     Completing 70% with 1687600 violations.
     Completing 80% with 2356617 violations.
     Completing 100% with 2749771 violations.
        elapsed time = 01:02:28, memory = 37613.41 (MB).

  The count rises in steps at a few batches of the die and stays flat
  between them. After the iteration the router's connectivity check
  reported 140 zero-length segments (``Error2: bp.y() >= ep.y()``) and
  rewired nets whose pins were not reached (``... pin not visited``), then
  ``Error: checkConnectivity break, net ring_in_data[6]``, and the process
  ended on signal 11 before it wrote the DRC report (39.8 GB peak). The
  report by rule was therefore not read on the block. eco-6 was held (SIGSTOP)
  for 7 minutes of its first iteration while eco-7 ran.
- eco-7 ran the mended round (``make eco-kit ECO_ROUND=kept``: the Vt swaps'
  wires put back, the rules relaxed on M1, the repair estimated with the
  updated wire RC). The repair added 10 cells and resized 26 (eco-5: 8 and
  30); 9,901 cells changed (5,667 Vt swaps), 10,910 nets were rewired, the
  wires of 14,190 Vt-swapped nets were saved and all put back, 2 further
  nets lost their wires in the global route, 101,391 nets kept theirs
  without a guide (25 with a rule), and the detailed route had 10,912 nets
  to route. Its first iteration jumped at the same mark::

     Completing 20% with 0 violations.
        elapsed time = 00:08:26, memory = 22304.27 (MB).
     Completing 30% with 1320223 violations.
        elapsed time = 00:13:52, memory = 35070.80 (MB).

  and it was stopped there, 14 minutes in: it ran beside eco-6 and its
  count repeated the divergence.

The router's standalone check (``eco/check_drc.tcl``, check-1) read the
frozen database with no edit: over the whole die it passed 45 GB of memory
in under 5 minutes and was stopped; on four boxes of 30 x 30 um (at 20/20,
110/70, 190/120 and 50/110 um) it gave 19, 9, 18 and 52 violations, all on
the routed nets' wires on M2 and M3 (Lef58EolKeepOut 59, Metal Spacing 17,
Corner Spacing 13, Lef58SpacingEndOfLine 5, Min Width 4), in a block that
the router itself had routed to 0 and that passed the sign-off DRC. Read
back, the router sees a few hundred to a thousand such faults over the die,
which it cannot mend on nets without guides, but not the million of the
first iteration.

The two faults found on the small design are real and are mended, but they
are not what makes the round diverge on this block: with both mended the
count jumps at the same batch. What the million violations are was not read,
because the router ends the iteration in a crash before it writes its
report. ``make eco-kit`` therefore still routes every signal net again
(``ECO_ROUND=all``, release 1.0's round: ``flow/eco_route.tcl`` makes the same calls on that path as at 51c68fa, which was read, not run again, this session), and the
round over kept wires stays open as repair_stage. The next step is a report
that does not wait for the iteration's end: the router's standalone check
(``drt::check_drc``, ``eco/check_drc.tcl``) on the edited database before
the route, and the debug dump of one worker in the first batch that jumps.

The cause: the extraction rewrites the kept wires
-------------------------------------------------

The report of one worker was read without waiting for the iteration's end
(dbg-1). ``flow/eco_route.tcl`` writes the database that the detailed route
reads when ``ECO_PRE_ROUTE_ODB`` names a file (``ECO_STOP_BEFORE_ROUTE=1``
ends the session there). From eco-7's edit, written so, the router's debug
dump took the worker at 79.8 / 79.8 um of the first batch
(``detailed_route_debug -dr -dump_dr -box ... -iter 0``), and the same route
reached 1,320,223 violations at 30%, as eco-7 did.
``detailed_route_run_worker`` ran that worker alone and wrote its report
(``eco/worker_dump.tcl`` and ``eco/worker_run.tcl`` hold the two steps;
the worker's folder is named relative to the dump folder, and an absolute
path gives "input stream error"):
6,942 violations in one worker of 4 x 4 um, of which::

   1102  Rect Only on M3        464  Min Area on M2
    730  Cut Short on V2        438  Rect Only on M4
    683  Short on M3            427  Cut Short on V1
    568  Short on M4            329  Short on M2

4,594 of them name a single net, and 261 of the 303 nets named kept their
wires and had no guide; 40 were nets to route. The kept nets' wires in that
database differ from the frozen ones: the sbox net ``_0170_`` has its M3
segments on M2 and its M2 segments on M1, as the database's own path
iterator reads them. Every one of the 101,389 kept nets differs from the
frozen final DEF (``eco/def_wires.py compare``: 101,389 "router's own
choice" before any routing). In the written DEF a kept net reads::

   frozen:  + ROUTED M2 ( 168777 110745 ) ( 168849 * )
            NEW M3 ( 168849 110745 ) ( * 110844 ) ...
            NEW M2 ( 169281 114525 ) RECT ( 0 -9 23 9 ) ;
   before the ECO's route:
            + ROUTED M1 ( 169281 114525 ) VIA12 VIA23 ( * 110844 ) VIA34
            ( 168849 * ) VIA34 ( * 110745 ) VIA23 ( 168777 * ) VIA23 ...

one path with stacked vias, and the routed min-area patch (RECT) gone.
Copying a wire (``dbWire append``) and putting it back (``attach``) was
shown exact on 2,000 nets, so the copies of eco-7 are not the cause. The
ECO's script extracts the frozen database in its own session before the
edits, for the timing before the ECO, and OpenRCX orders the wires that it
extracts and writes them back in its own encoding: read the frozen
database, sample every 50th routed net, extract with the updated rules,
and 2,193 of 2,205 nets have other shapes afterwards (rcx-1). The router
then reads every kept wire in that encoding, with thousands of violations
in each worker that it cannot mend on a net without guides, and its
connectivity check fails on the zero-length segments and unvisited pins
of such paths. That is eco-6's crash, and it explains eco-1 and eco-4 too:
the repair stage extracted in its session as well.

On the platform's example design the same read-back, with the extraction
added in the session, goes from 0 violations to 5,695 in the first
iteration, then "pin not visited" on the kept nets and DRT-0206
(checkConnectivity error) (study-2, ``make kept-wire-study``, case
``readback_rcx``). study-1 had not extracted, which is why the small design
routed clean.

The fix (``eco/kit_eco.tcl``, ``eco/extract_spef.tcl``): on the round over
kept wires the frozen database is extracted in a session of its own, and
the ECO's session reads the SPEF; its own database is never extracted
before the route. The timing before the ECO is unchanged (eco-8: setup
+23.0, hold +5.0 at FF, round path +51.0 ps, as in eco-7). Release 1.0's
round (``ECO_ROUND=all``) destroys every signal wire before its route and
still extracts in the session, as it did.

The round with the extraction apart (eco-8)
-------------------------------------------

eco-8 is ``make eco-kit ECO_ROUND=kept`` with the frozen database extracted
in a session of its own (8 threads, alone on the machine). The edit and the
repair came out as in eco-7 (9,901 cells changed, 5,667 Vt swaps, 10,910
nets rewired, 14,190 Vt-swapped nets' wires put back, 2 further nets lost,
101,391 kept without guides). Pin access took 8 min 40 s. The detailed
route now converges the way a full route does, on fewer nets:

.. list-table::
   :header-rows: 1

   * - iteration
     - eco-8 violations
     - eco-8 time
     - full route (frozen block) violations
     - full route time
   * - 0
     - 23,569
     - 27 min 50 s
     - 39,809
     - 44 min 51 s
   * - 1
     - 2,595
     - 29 min 44 s
     - 7,025
     - 45 min 55 s
   * - 2
     - 1,568
     - 10 min 53 s
     - 5,805
     - 29 min 17 s
   * - 3
     - 468
     - 7 min 27 s
     - 162
     - 13 min 8 s
   * - 4
     - 292
     - 3 min 59 s
     - 2
     - 1 min 19 s
   * - 5
     - 254
     - 3 min 41 s
     - 2
     -
   * - 6
     - 220
     - 3 min 45 s
     - 1
     -

Peak memory was 38.1 GB. The report of iteration 5 (254 violations) was
sorted by the kind of each named net in the database that the route read:
167 between a kept and a routed net, 43 between two routed nets, which the
router mends, and 44 that it cannot, since no net in them has a guide:

- 40 name a clock net with the non-default rule (``clk_regs``,
  ``clknet_0_clk``, ``delaynet_7_clk`` and others): Metal Spacing on M2 and
  V3 against the VDD and VSS rails, at the pin segments that the router had
  laid with the default rule (TAPER) and now reads with the rule's double
  spacing. study-1 found the same on M1; relaxing the rule on M1 did not
  reach these.
- 4 are a Short and a Min Area on M1 between ``net613`` and ``net615`` at the
  cell ``_1816_`` (NAND2x1p5): the repair had swapped its Vt and exchanged
  its two inputs' nets (in the frozen block ``net613`` is on B, in the ECO on
  A). The round took the cell for a Vt swap in place and kept both nets'
  wires, so each now lands on the other's pin: a real short.

eco-8 was stopped in iteration 7 at 219 violations. Both faults are mended
in ``flow/eco_route.tcl``: the ECO records the net on every pin before the
edits (``eco_pins``) and rewires the nets whose pin changed, and every net
with a non-default rule is routed again from its guide rather than kept (so
the rule's relaxation on M1 and the restoring of the kept clock nets are
gone). On the example design the round with two gates' inputs exchanged
and both clock nets routed again gives 0 violations, 405 nets kept exactly,
4 rewired for changed pins, 2 for their rule, 0 by the router's own choice
(study-3).

Both mended (eco-9): kept wires over new cells
----------------------------------------------

eco-9 is ``make eco-kit ECO_ROUND=kept`` with the pins' nets recorded and
the clock nets routed again (8 threads, alone). 9,912 cells changed (5,662
Vt swaps in place, 16 cells whose inputs' nets the repair exchanged), 10,914
nets rewired, the wires of 14,188 Vt-swapped nets put back, no other net
lost, 101,364 nets kept without guides, 25 clock nets with the rule routed
again: 10,939 nets to route. The first iterations went as in eco-8, and the
count then fell slowly:

.. list-table::
   :header-rows: 1

   * - iteration
     - eco-9 violations
     - eco-9 time
     - eco-5 violations (whole-block route)
   * - 0
     - 23,591
     - 29 min 35 s
     - 38,980
   * - 1
     - 2,614
     - 34 min 17 s
     - 6,639
   * - 2
     - 1,560
     - 11 min 18 s
     - 5,585
   * - 3
     - 415
     - 5 min 54 s
     - 130
   * - 4
     - 232
     - 2 min 27 s
     - 6
   * - 5 to 10
     - 193, 164, 150, 145, 143, 138
     - 2 to 4 min each
     - 0 after 25 iterations (1 h 14 min 51 s, 35.1 GB)

Peak memory was 40.0 GB. The report of iteration 5 (193 violations) holds
no fault on kept nets alone any more: 168 are between a kept and a routed
net, 23 between routed nets, 1 between the two clock nets ``clk`` and
``ring_clk`` (both routed again) and 1 between a routed net and a rail.
Placed over the ECO's cells (footprints from the cell LEFs), 150 of the
193 lie on a new cell and 12 on a moved one; most are shorts on M2::

   111  Short on M2            over a new cell
    15  Lef58EolKeepOut on M2  over a new cell
    11  Short on M2            over a moved cell
     7  Short on M2            over no changed cell

The new cells (the two halves of each rebuilt AND4 and OR4, the repair's
buffers) were legalized under the frozen route's M2 wires of other nets.
Those wires cover their pins or the tracks to them, and the router cannot
move a wire that has no guide, so it tries other ways in for the new nets
and the count stays. eco-9 was stopped in iteration 11 at 138.

``flow/eco_route.tcl`` now rewires, on the round over kept wires, every
kept net with an M1 or M2 shape over a new, moved or resized cell's
footprint (``eco: N kept nets rewired for their M1 or M2 wires over ...``),
and ``eco/def_wires.py compare --cell-lef`` counts such nets apart, from the
frozen DEF's M1 and M2 statements within 60 DEF units of a changed cell,
and nets to which the router only added patches (RECT) as kept with
patches. On the example design (study-4) 10 kept nets were rewired for
wires over changed cells and the round gave 0 violations; compare found
394 nets kept exactly, 10 rewired over changed cells, 4 for changed pins, 2
for the rule, 18 and 2 for moved and resized cells, 0 by the router's own
choice, and 1 net (``_175_``) whose statements all stayed and to which the
router added two min-area patches on M4.

eco-10 is ``make eco-kit ECO_ROUND=kept`` with that rule on the block: the
same edit and repair as eco-9, 4,244 kept nets rewired for wires over
changed cells, 15,158 nets rewired in all, 97,145 kept without guides, 25
clock nets routed again, 15,183 nets to route. Its first iteration ended at
34,525 violations (28 min 43 s, 38.2 GB peak; eco-9 23,591 on 10,939 nets,
eco-5 38,980 on every net). The run was ended in its second iteration, when
the session closed; whether it reaches 0 is not known yet.


The round to 0 (eco-11)
-----------------------

eco-11 is eco-10 run again to its end (``make eco-kit ECO_ROUND=kept``, 8
threads, alone): the same edit, repair and nets, 15,183 to route. Pin
access took 10 min 23 s, then:

.. list-table::
   :header-rows: 1

   * - iteration
     - eco-11 violations
     - eco-11 time
     - eco-5 violations (whole-block route)
   * - 0
     - 34,525
     - 37 min 19 s
     - 38,980
   * - 1
     - 3,394
     - 38 min 17 s
     - 6,639
   * - 2
     - 1,898
     - 14 min 24 s
     - 5,585
   * - 3
     - 155
     - 7 min 57 s
     - 130
   * - 4
     - 24
     - 1 min 26 s
     - 6
   * - 5 to 7
     - 14, 13, 13
     - 11 s each
     -
   * - 8
     - 1
     - 3 min 47 s
     -
   * - 9
     - 0
     - 7 s
     - 0 after 25 iterations

The detailed route took 1 h 43 min 58 s after pin access, at 38.9 GB peak
(eco-5: 1 h 14 min 51 s, 35.1 GB), and ``make eco-kit`` 2 h 18 min 25 s
with 39.8 GB at most. The first two iterations sweep the whole die either
way and took longer over kept wires than over none: keeping the wires does
not make this block's ECO route cheaper. (eco-10, the same database up to
iteration 0, took 28 min 43 s there, so the time of one sweep varies by a
quarter on this machine.) The report of iteration 5 named 14 violations,
all between two nets, 3 shorts on M2 and 11 end-of-line and spacing
violations on M2, M3 and M5 in five 20 um bins; the router mended them in
its ``stubborn tiles`` iteration (8) and the next.

Against the frozen final DEF (``eco/def_wires.py compare`` with the cell
LEFs, every signal net):

::

   signal nets in the ECO DEF: 112311
     kept: 97205
     kept, with patches (RECT) added by the router: 54
     no wire (fewer than two pins): 8
     rewired: cell moved: 428
     rewired: cell resized: 40
     rewired: new net: 2030
     rewired: non-default rule, routed again: 19
     rewired: pins changed: 8342
     rewired: wire on M1 or M2 over a changed cell: 4185
     kept although cell resized: 3
     kept although pins changed: 71
   def_wires: PASS, 0 nets whose cells and pins are unchanged were rewired (allowed 0)

Of the 25 clock nets with the rule, 6 came out of their route again with
exactly their frozen wires, and the spacing check of every new wire against
them passed. The 54 kept nets with patches keep every frozen statement and
carry added min-area patches only.

The timing on the new wires with the updated rules was worse than eco-5's:
setup +4.0 ps at SS (eco-5 +15.4), the round path +11.5 ps (+17.5), hold
+10.2 ps at FF (+9.6), and one net over the 320 ps slew limit (330.2 ps at
four pins of ``g_unit[3].g_middle``; eco-5 none). The worst setup path now
runs through ``u_cipher/_15000_`` (NAND2x2) driving 32.7 fF: the changed
nets find their way around kept wires and come out longer than the
Steiner estimates that the repair worked on, where eco-5 routed all nets
together. The ECO therefore runs a repair round on its own routed database.

The repair round (eco-12)
-------------------------

``make eco-repair-round`` (``ECO_REPAIR_ROUND=1``, now part of ``make
eco-kit`` on the round over kept wires) runs ``eco/kit_eco.tcl`` again with
the first round's routed database in the frozen database's place: its
extraction in a session of its own read +4.0 ps at SS and the same four
pins at 330 ps, exactly eco-11's figures in its own session. No banned
instance was left. ``repair_design`` put 2 buffers on the one slow net,
``repair_timing -setup`` with its 30 ps margin took 24 endpoints to +30.8 ps
on the extracted wires by resizing 10 cells (4 up, 6 Vt), and no hold
repair was needed. The route then had 16 instances changed (6 Vt swaps in
place, 4 cells whose input moved to a buffer's net), 36 nets rewired, 14
kept nets over changed cells, the 25 clock nets with their rule: 41 nets.

::

   iteration   0     1    2    3    4
   violations  143   6    1    1    0
   time        28 min 1 s, 28 min 31 s, 24 s, 7 s, 28 s

Pin access took 11 min 0 s and the detailed route 57 min 33 s, at 38.9 GB
peak; the session took 1 h 21 min 17 s. Even for 41 nets the router's first
two iterations visit the whole die. On the new wires (updated rules,
functional view):

::

   eco: after     func  slow       28.0      34.7      34.8     123.8
   eco: after     func  fast      144.2       9.8     469.5     349.1
   eco: after func slew 0 cap 0

(setup, hold, round path and GHASH loop in ps). The session's own
change count printed "2 added, 4040 removed": it counted the first round's
replacement cells among the cells before the edits but not after them;
``eco/kit_eco.tcl`` now counts them apart. That edit was saved while the
session ran, and ``openroad`` reads its script as it goes: after the last
report the session read the shifted file, stopped on a line of it and
``make`` returned 2. The database had been written and the timing after the
edits reported before that, both by the script as it was when the session
started.

The sign-off run on eco-12 (se4, ``signoff run signoff/ide_tx_eco.toml
--release``) found the database open; 17 checks had passed and the rest
had not run when it was stopped after 38 minutes::

   FAIL  parasitics   0 of 3 items passed, 487 s
         fail SS: 20 of 112305 loaded nets have no or partial parasitics (unrouted or open?): ...
   FAIL  lvs          6 of 7 items passed, 1414 s
         fail opens: 20 of 112315 nets open: u_framer/_4140_ (u_framer/_8010_/B on M1 at
         17.352 102.798 um does not reach u_framer/_8004_/B), lookup_substream[3] ...

In the ECO DEF those 20 nets (among them ``u_framer/_4140_`` with 10 pins,
three leaf clock nets and two scan-enable leaf nets) have no wire at all;
in eco-11's DEF every net with two or more pins has wires. They are nets
that the repair round rewired without changing their cells, chiefly for
wires over changed cells. The incremental global route gives guides only
to the nets it holds as changed, and such a net kept a guide in the first
round only because the frozen database still held the guides of the
block's own route. The first round takes the guides off every kept net, so
in the second round these nets had neither wire nor guide, and the detailed
router passes over a net without guides in silence: its count of 0 was
true of the nets it routed. ``check-eco-wires`` had passed eco-12 too,
because ``eco/def_wires.py compare`` filed a net without wires by its
cause; it now fails a signal net with two or more pins and no wire (20 on
eco-12), and ``check-eco-wires-faults`` holds a planted open (5 cases).

study-6 repeats it on the example design: a second round on the first
round's database rewired 42 nets and routed 22. Neither taking a pin off
and putting it back nor ``grt::add_net_to_route`` on the rewired nets made
the incremental global route give them guides. ``flow/eco_route.tcl`` now
does two things. When rewired nets have no guide after the incremental
global route, it runs the global route again over the whole block, checks
that no net lost its wires in it, and the kept nets then lose the guides
it gave them as before; and it stops before the detailed route if any
signal net with two or more pins still has neither wires nor a guide (on
study-6 before the first mend: "22 nets have neither wires nor a guide").
On study-6 the second round then routed 44 nets to 0 violations, every net
with two or more pins has wires, and against the first round's DEF 391
nets were kept exactly and none rewired by the router's own choice;
``make kept-wire-study`` runs that case.

eco-13 is the repair round again on eco-11's database with that mend
(``make eco-repair-round ECO_ROUND=kept``): the same repair (2 buffers, 10
cells resized) and 36 nets rewired, 20 of them without a guide from the
incremental global route ("eco: 20 rewired nets had no guide from the
incremental global route; the global route was run again for them"); with
the 25 clock nets with their rule, 61 nets to route. The detailed route ran 272, 7, 1 and 0 violations in
iterations 0 to 3 (28 min 14 s, 30 min 40 s, then under two minutes; 39.0
GB peak, pin access 10 min 52 s). Its database, extraction and timing after
the route had not been written when the work was landed, so no DEF check,
sign-off run or own check has read it yet.

The whole round over kept wires on a new machine (eco-14)
---------------------------------------------------------

rebuild-2 made the frozen block again from an empty build (every database
equal to finish-ru4-3 by md5), and eco-14 ran ``make eco-kit
ECO_ROUND=kept`` on it, with the ECO's sessions at 12 threads
(``ECO_CORES``; the example design's round writes the same database at 2,
4 and 8 threads, study-7). Both rounds repeat the earlier runs' violation
counts: the first round eco-11's (34,525 ... 0 in iterations 0 to 9) and
the repair round, with the global route run again for its 20 rewired nets
without guides, 272, 7, 1, 1, 0. The detailed routes took 41 min 20 s and
23 min 16 s (eco-11 and eco-13 at 8 threads: 1 h 43 min 58 s and about an
hour), and the whole ``make eco-kit`` 1 h 39 min 25 s at 42.3 GB. After
the repair round, on its own extraction with the updated rules: setup
+28.0 ps at SS, hold +9.8 ps at FF, round path +34.8 ps, no slew or
capacitance violation. ``make check-eco-wires`` passed: 97,185 nets kept
exactly, 54 with the router's patches only, none rewired by the router's
own choice, no signal net with two or more pins left without wires; and
``make eco-checks`` passed (0 banned, 0.04% touched, SLVT 8.0%). The
sign-off run, the ECO's other own checks, the clock and reserve checks and
the hand-off views have not been run on eco-14: the session ended first.

Signed off: eco-14 against eco-5
--------------------------------

se5 is ``signoff run signoff/ide_tx_eco.toml --release -j 12`` on eco-14's
database, with repair_stage taken off signoff/pending first (``signoff
lock``: LOCK PASS, since a row may be dropped). It ended in SIGNOFF PASS
with 31 checks passed (antenna, rebuilt and levels not applicable) after 53
min 48 s at 28.9 GB max RSS. own-eco14 ran ``make -k eco-own-checks
ECO_CLOCK_CHECK=0`` beside it (all passed), and clock-eco14 and
reserve-eco14 ran the clock check and the round-path reserve on se5's
parasitics afterwards. The ECO of release 1.0 routed every signal net again
(eco-5, signed off in se3 and again in rel-2); eco-14 keeps the wires of
every net whose cells and pins did not change:

.. list-table::
   :header-rows: 1

   * - figure
     - eco-5 (``ECO_ROUND=all``)
     - eco-14 (``ECO_ROUND=kept``)
   * - signal nets kept exactly, against the frozen final DEF
     - none (every signal wire destroyed and routed again)
     - 97,185, and 54 more with only the router's min-area patches added
   * - nets rewired: pins changed, new, cell moved, cell resized, wire over a changed cell, clock rule, router's own choice
     - all
     - 8,342, 2,032, 428, 52, 4,193, 19, 0
   * - detailed route (after pin access)
     - 1 h 14 min 51 s, 25 iterations, 35.1 GB (8 threads)
     - 41 min 20 s in 10 iterations, then the repair round's 23 min 16 s in 5 (12 threads); 41.3 and 39.9 GB peak
   * - violations per iteration
     - 38,980, 6,639, 5,585, 130, 6, ... 0 after 25
     - 34,525, 3,394, 1,898, 155, 24, 14, 13, 13, 1, 0; repair round 272, 7, 1, 1, 0
   * - whole ECO (``make eco-kit``)
     - 1 h 58 min 30 s in rel-2 (8 threads, detailed route 1 h 34 min, 38.8 GB)
     - 1 h 39 min 25 s, 42.3 GB max RSS
   * - worst setup path, func at SS
     - +15.4 ps (``u_keyslot/event_commit`` to a hold-off queue's head state)
     - +28.0 ps (``u_cipher/digit_last`` to ``u_ctrgen.credits[3]``)
   * - round path and GHASH loop at SS (own check)
     - +17.5 ps, +172.0 ps
     - +34.8 ps, +169.7 ps
   * - hold at FF
     - +9.6 ps
     - +9.8 ps (``g_inject.u_round/round_key[75]`` to ``u_keyslot/stage2_count[2]/SI``)
   * - worst slew at SS (limit 320 ps)
     - 318.6 ps (an S-box input of ``g_unit[1]``)
     - 319.5 ps (``g_unit[3].g_middle.u_round/_1715_/A``)
   * - cells touched beyond the banned replacements
     - 0.03% (38)
     - 0.04% (44)
   * - sign-off with the release bars
     - SIGNOFF PASS, 31 checks (se3, rel-2)
     - SIGNOFF PASS, 31 checks (se5)

Iteration times of eco-14's first round: 16 min 33 s, 13 min 42 s, 5 min
30 s, 3 min 2 s, 37 s, 5, 3 and 5 s, 1 min 23 s, 5 s; of its repair round:
11 min 4 s, 11 min 38 s, 13, 4 and 13 s (``build/eco/reports/kit_eco.log``
and ``build/eco/reports/repair/kit_eco.log``). se5's other figures lie
within 1 ps, 0.01 points or 0.02% of eco-5's (runs/eco_kit_update.rst,
"Three cases"): setup at TT and FF +117.9 and +144.2
ps (rst_n to tl_ready), shift setup +618.1 ps, hold +34.7 ps at SS and
+18.6 ps at TT, static drop 1.96% on VDD and 2.39% on VSS, 93.45 mW on the
workload at TT, wire length 700,320 um; rtl 7 of 7 (7,934 of 8,381
registers proved, 447 of 25,880 compare points on 20,000 random cycles),
equiv 8,257 of 8,257 registers, mutants 28 of 30 and 15 of 20, 0 opens in
112,313 signal nets. The own checks: 0 banned instances, 0.04% touched, no
macro or pin moved, SLVT 8.0%, eight scan chains with all 8,250 flops,
floorplan 0 failures, idle power 11.95% (6.43 of 53.82 mW) with gate-level
tx_busy_pct 100.00, clk insertion 302.1 ps at SS and 198.2 ps at FF, skew
73.1 ps at SS (build target 60 ps missed, limit 80) and 49.1 ps at FF. The
round-path reserve of 55 ps is a figure at freeze, which the update may
spend, and is not judged on an ECO database (reserve-eco14 prints it as a
miss, as it did for eco-5 at +17.5 ps).

Keeping the wires does not make this block's ECO cheaper: the first two
iterations sweep the whole die over kept wires as over none, and the two
rounds together take about as long as eco-5's one at 8 threads. What it
buys is the frozen route on 97,185 of 112,313 signal nets, and 12.6 ps of
setup and 17.3 ps on the round path over eco-5, since the repair is
estimated on the updated wire RC and run again on the routed wires. The
worst slew is 0.5 ps from its limit (eco-5: 1.4 ps).

``make handoff`` then wrote the views of eco-14 under ``build/handoff``
with se5's parasitics (handoff-eco14: 14 min 35 s, exit status 0, 593 MB),
each corner's Liberty in an OpenROAD session of its own. The clock-to-output
of dl_valid at the smallest load is 453.5 ps in the slow view and 273.5 ps
in the fast one (release 1.0's views: 451.1 and 272.6 ps), so the fast view
carries its own corner's delays, and the SDC files give dl_ready a budget
of 159.0 ps minimum and 559.0 ps maximum at FF.

``make eco-picture`` (``scripts/eco_picture.py``) draws eco-14's route
against the frozen one into ``runs/ide_tx_eco_wires.png``: wire of kept nets
in grey, of rewired nets in red, SRAM macros framed in blue (488 x 326
pixels of 0.5 um). It sorted the nets as check-eco-wires did: 97,185 kept
(555,408 um of wire), 54 kept with the router's patches (892 um) and 15,066
rewired (144,016 um, 21% of the signal wire).

The router's own check, read again (check-2)
--------------------------------------------

check-1 (above, "Kept wires, the cause looked for") read 9 to 52
violations in four boxes of the frozen database, which the router had
routed to 0 and the sign-off DRC passes. check-2 ran the same check
(``eco/check_drc.tcl``, 2 threads) on rebuild-3's databases, which equal
finish-ru4-3's by md5, in the box of 52 (x 50 to 80 um, y 110 to 140 um;
48 s, 6.6 GB):

- ``5_route.odb`` and ``6_final.odb`` gave the same report, byte for byte,
  and the same 52 violations as check-1 (Lef58EolKeepOut 21 on M2 and 11 on
  M3, Metal Spacing 7 and 2, Corner Spacing 4 and 2, Lef58SpacingEndOfLine
  2 and 2, Min Width 1 on M3). The fill and final stages add none.
- A larger box (x 45 to 85, y 105 to 145 um) gave 69, among them all 52 at
  the same places: they are not made by cutting the layout at the box's
  edge.
- 41 of the 52 sit at nine places, each of one net: the 8 nm gap on M2
  (2 nm on M3) between the pads of a VIA12 and a VIA23 whose centres lie 36
  nm (33 nm) apart. The check counts each such gap as a spacing, an
  end-of-line keep-out and an end-of-line spacing fault of that net. In the
  DEF and in the database (read back with ``odb.dbWireDecoder``) a wire of
  the net joins the two vias and covers the gap, e.g. net3241:
  ``NEW M2 ( 52713 139671 ) ( 52749 * )`` with ``VIA23`` at 52713 and
  ``VIA12`` at 52749. Of the other 11, the Min Width fault is a 9 nm
  min-area patch (``RECT ( -9 14 9 23 )``) that abuts a via pad of its
  own net, and the corner-spacing faults lie at the corners of such gaps.
- The same via-wire-via shape occurs 1,349 times in that box (VIA12 and
  VIA23 at the two ends of a 36 nm M2 wire); only seven of them are
  flagged on M2.

Both counts come from ``eco/router_check_gaps.py``: ``gaps REPORT`` groups
the violations at the gaps of one net, ``shapes DEF 50 110 80 140`` counts
the 36 nm M2 wires in the box by the vias at their ends (1,474 wires, all
with vias at both ends: 733 VIA12 to VIA23, 616 VIA23 to VIA12, 77 VIA23 to
VIA23, 48 with both vias at one end). It stops with status 1 on a report
line it does not understand or on a report with no violation (seen on a
one-line and on an empty report).

So the check, reading the database back, misses some of a net's own wire
between two of its vias, and a patch's contact with its pad, which the
routing session had and the DEF holds. Why these few and not the others
was not found; the router's source is not on this machine. The sign-off
DRC reads the GDS and passes. check-1 therefore stays an open item, as a
reading of the router's standalone check, not as a fault of the layout
shown by another check.

Release 1.0's whole-block route on the current scripts (eco-15)
---------------------------------------------------------------

The ECO's scripts changed after release 1.0 (last at af87cac: the global
route run again for rewired nets without guides, and the stop on a net
with neither wires nor a guide), and until now only the example design had
run the whole-block route with them (study-7). eco-15 ran ``make eco-kit
ECO_ROUND=all ECO_CORES=8`` (8 threads, as eco-5 ran) on rebuild-3's frozen
database, alone on the machine but for the first minutes of check-2: exit
status 0 after 1 h 15 min 59 s, 40.9 GB max RSS; pin access 4 min 5 s, the
detailed route 1 h 0 min 1 s at 39.9 GB peak. It wrote release 1.0's ECO
again:

- the violations per iteration equal eco-5's: 38,980, 6,639, 5,585, 130,
  6, 2, 2, 1, 1, 1, 1, 1, 1, 1, 2, 1, 1, 1, 1, 1, 1, 2, 1, 1, 0 (25
  iterations);
- ``6_final.def`` and ``6_final.v`` equal eco-5's by md5 (ad1bed5cdde3,
  e7150ea5dedd); ``6_final.odb`` does not (3be4c7de73a0 against
  704abd0e1a9d). What differs inside the database was not read: eco-5's
  database is not on this machine, and the DEF holds every cell, pin and
  wire of it;
- the ECO's own timing before and after the edits equals eco-5's (after:
  setup +15.4 ps at SS, hold +9.6 ps at FF, round path +17.5 ps, GHASH
  +128.0 ps, no slew or capacitance violation), and ``make eco-checks``
  (checks-eco15) gives eco-5's figures: 0 banned of 256,123 instances, 38
  cells touched beyond the 11,885 of the replacements (0.03%, limit 6%), no
  macro or pin moved, SLVT 8.0%.

se6 then ran ``signoff run signoff/ide_tx_eco.toml --release -j 12`` on
eco-15's database, alone on the machine: SIGNOFF PASS, 31 checks passed
(antenna, rebuilt and levels not applicable), 51 min 13 s, 27.3 GB max RSS;
setup +15.4 ps, hold +9.6 ps, 93.44 mW, wire length 700,240 um, as for
eco-5 in se3 and rel-2.

So ``ECO_ROUND=all`` still gives release 1.0's ECO on the current scripts;
the check that stops the route on a net without wires or guides found
none. The route took 1 h 0 min here against eco-5's 1 h 14 min 51 s, on
another machine.
