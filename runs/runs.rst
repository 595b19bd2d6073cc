Runs
====

Timing is at SS with placement parasitics and ideal clocks unless a record
says otherwise. WNS is that of clk, and TNS leaves out the ``ring_out_frame``
path, whose bound cannot be met as constrained (see ``place_ru4.rst``). Area
and cells are standard cells without macros and taps. From the clock tree
on, clocks are propagated and hold is the worse of SS and FF.

.. list-table::
   :header-rows: 1

   * - run
     - stage reached
     - WNS (ps)
     - TNS (ns)
     - hold (ps)
     - overflow
     - DRC
     - area (um2)
     - cells
     - record
   * - synth-ru4-1
     - synthesis
     -
     -
     -
     -
     -
     - 13,015
     - 106,648
     - first_synthesis.rst
   * - synth-ru5-1
     - synthesis
     -
     -
     -
     -
     -
     - 14,217
     - 117,439
     - first_synthesis.rst
   * - place-ru4-1
     - global placement, stopped
     -
     -
     -
     -
     -
     -
     -
     - place_ru4.rst
   * - place-ru4-2
     - detailed placement
     - -329.2
     - -141.4
     - +36.5
     - not measured, congestion estimate 1.10
     - not run
     - 13,829
     - 108,345
     - place_ru4.rst
   * - floorplan-check-bad-pin
     - check on place-ru4-2
     -
     -
     -
     -
     -
     -
     -
     - floorplan_check_bad_pin.rst
   * - ci-flow-1
     - global placement and checks
     -
     -
     -
     -
     -
     -
     -
     - ci_flow.rst
   * - ci-flow-2
     - global placement and checks, area and cells after synthesis
     -
     -
     -
     -
     -
     - 11,645
     - 98,624
     - ci_flow.rst
   * - place-ru4-3
     - detailed placement
     - -285.1
     - -2.5
     - +40.1
     - not measured
     - not run
     - 12,447
     - 100,145
     - place_ru4.rst
   * - place-ru4-3, timing repair
     - placement with timing repair
     - -93.6
     - -0.1
     - +22.2
     - not measured
     - not run
     - 12,470
     - 100,195
     - place_ru4.rst
   * - place-ru4-4
     - placement with SLVT recovery and timing repair
     - -0.3
     - -0.0003
     - +12.1
     - not measured
     - not run
     - 12,451
     - 100,247
     - place_vt.rst
   * - cts-ru4-1
     - clock tree, stopped in repair (EST-0104)
     -
     -
     -
     -
     -
     -
     -
     - clock_tree.rst
   * - cts-ru4-2
     - clock tree with repair
     - +2.2
     - 0.0
     - +15.8
     -
     - not run
     - 13,323
     - 110,086
     - clock_tree.rst
   * - groute-ru4-1
     - global route of cts-ru4-2
     - not read
     - not read
     - not read
     - 0
     - not run
     - 13,388
     - 110,402
     - clock_tree.rst
   * - cts-ru4-3
     - clock tree, gates at the root
     - +2.2
     - 0.0
     - +14.3
     -
     - not run
     - 13,325
     - 110,064
     - clock_tree.rst
   * - groute-ru4-2
     - global route of cts-ru4-3
     - +20.1
     - 0.0
     - +20.0
     - 0
     - not run
     - 13,397
     - 110,435
     - clock_tree.rst
   * - ci-flow-3
     - checks after global placement of place-ru4-4
     -
     -
     -
     -
     -
     -
     -
     - ci_flow.rst
   * - cts-ru4-4
     - clock tree, rerun of cts-ru4-3
     - +2.2
     - 0.0
     - +14.3
     -
     - not run
     - 13,325
     - 110,064
     - clock_tree.rst
   * - groute-ru4-3
     - global route, rerun of groute-ru4-2
     - +20.1
     - 0.0
     - +20.0
     - 0
     - not run
     - 13,397
     - 110,435
     - clock_tree.rst
   * - route-ru4-1
     - detailed route, killed at 10% (out of memory)
     -
     -
     -
     -
     - 0 at 10%
     -
     -
     - route_ru4.rst
   * - route-ru4-2
     - detailed route of groute-ru4-3
     -
     -
     -
     - 0
     - 0
     -
     -
     - route_ru4.rst
   * - signoff-1
     - GDS (finish-ru4-1), whole sign-off run, SIGNOFF FAIL
     - +30.8 (func)
     -
     - +9.2 (func), -35.4 (shift)
     - 0
     - 0
     - 13,397
     - 110,435
     - signoff_first.rst
   * - cts-tree-12
     - clock tree and global route on the placement of place-ru4-4
     - +13.0
     - 0.0
     - +13.9
     -
     - not run
     - 13,285
     - 109,582
     - clock_tree_balance.rst
   * - ir-grid-c
     - the routed block of finish-ru4-1 regridded (M7 every 10.8 um, 2 um M8 and M9), signoff power and ir only
     -
     -
     -
     -
     -
     -
     -
     - ir_first.rst
   * - groute-ru4-5
     - global route of the second pass (balanced tree, denser grid)
     - +13.2
     - 0.0
     - +20.0
     - 0
     - not run
     -
     - 109,944
     - second_pass.rst
   * - route-ru4-3
     - detailed route, ended by the kernel for memory at 20%
     -
     -
     -
     -
     - 0 at 20%
     -
     -
     - second_pass.rst
   * - route-ru4-4
     - detailed route of groute-ru4-5
     -
     -
     -
     - 0
     - 0
     -
     -
     - second_pass.rst
   * - eco-1
     - repair stage on route-ru4-4, stopped in detailed route
     -
     -
     -
     -
     - 1,563,645 at 40%
     -
     -
     - route_eco.rst
   * - signoff-2
     - GDS (finish-ru4-2), sign-off run of the layout checks
     - +34.1 (func)
     -
     - met (func), -28.5 (shift)
     - 0
     - 0
     -
     -
     - second_pass.rst
   * - rtl-1
     - rtl check of sign-off alone on finish-ru4-2 (32 min, 31.0 GB)
     -
     -
     -
     -
     -
     -
     -
     - rtl_check.rst
   * - ir-grid-d
     - power and ir of sign-off on route-ru4-4 with the small-bank straps and the new bump map
     -
     -
     -
     -
     -
     -
     -
     - third_pass.rst
   * - eco-2
     - repair stage on route-ru4-4, guides on every net, stopped by the memory guard
     -
     -
     -
     -
     - 0 at 20%
     -
     -
     - route_eco.rst
   * - eco-3
     - repair stage on route-ru4-4, guides on the 67 rewired nets only, stopped by the memory guard
     -
     -
     -
     -
     - 0 at 20%
     -
     -
     - route_eco.rst
   * - synth-ru4-3
     - synthesis with the RTL's state encodings
     -
     -
     -
     -
     -
     -
     -
     - third_pass.rst
   * - place-ru4-6
     - placement and repair, ideal clocks
     - +0.9
     -
     -
     -
     -
     -
     -
     - third_pass.rst
   * - cts-ru4-6
     - clock tree and repair with a 40 ps setup margin
     -
     -
     -
     -
     -
     -
     -
     - third_pass.rst
   * - groute-ru4-6
     - global route
     - +43.7 (func), round path +72.4
     - 0.00
     - +20.0
     - 0
     -
     -
     - 110,096
     - third_pass.rst
   * - route-ru4-5
     - detailed route of groute-ru4-6 (1 h 17 min, 37.1 GB)
     -
     -
     -
     -
     - 0
     -
     - 110,102
     - third_pass.rst
   * - signoff-3
     - whole run on finish-ru4-3, ended by the kernel for memory after 13 checks
     - +46.4 (func)
     -
     - +4.2 (FF)
     - 0
     -
     -
     -
     - third_pass.rst
   * - signoff-4
     - whole run on finish-ru4-3 with --record (55 min), 29 passed, record failed on its stale pending row
     - +46.4 (func)
     -
     - +4.2 (FF)
     - 0
     - 0
     - 13,409
     -
     - third_pass.rst
   * - signoff-5
     - whole run on finish-ru4-3, SIGNOFF PASS (30 passed)
     - +46.4 (func)
     -
     - +4.2 (FF)
     - 0
     - 0
     - 13,409
     -
     - third_pass.rst
   * - own-5
     - every own check on finish-ru4-3 with signoff-5's parasitics, all passed
     -
     -
     -
     -
     -
     -
     -
     - third_pass.rst
   * - rtl-3
     - rtl check alone on finish-ru4-3 (24 min)
     -
     -
     -
     -
     -
     -
     -
     - rtl_check.rst
   * - gatesim-3
     - gatesim alone on finish-ru4-3
     -
     -
     -
     -
     -
     -
     -
     - third_pass.rst
   * - rest-3
     - the remaining checks on finish-ru4-3 (goals without die figures)
     -
     -
     -
     - 0
     - 0
     -
     -
     - third_pass.rst
   * - eco-base
     - frozen block on the updated kit (parasitics, corners, slack, electrical, clocks, power, ir passed)
     - +23.0 (func)
     -
     - +5.0 (FF)
     -
     -
     -
     -
     - eco_kit_update.rst
   * - eco-4
     - kit-update ECO over kept wires, stopped in the first iteration at 2.36 M violations
     -
     -
     -
     -
     -
     -
     -
     - route_eco.rst
   * - eco-5
     - kit-update ECO, whole block routed again (1 h 15 min, 35.1 GB), 0 violations
     - +15.4 (func)
     -
     - +9.6 (FF)
     -
     - 0
     - 13,558
     - 112,130
     - eco_kit_update.rst
   * - se1
     - whole run on eco-5 with --record, 29 passed, rtl erred (time-out while swapping)
     - +15.4 (func)
     -
     - +9.6 (FF)
     - 0
     - 0
     - 13,558
     -
     - eco_kit_update.rst
   * - se1-rtl
     - rtl check alone on eco-5, patience 4
     -
     -
     -
     -
     -
     -
     -
     - eco_kit_update.rst
   * - own-eco5
     - every own check on eco-5 with se1's parasitics, all passed
     -
     -
     -
     -
     -
     -
     -
     - eco_kit_update.rst
   * - se2
     - whole run on eco-5 with --release, beside rel-1's synthesis and placement: 30 passed, rtl erred (read past 60 min)
     - +15.4 (func)
     -
     - +9.6 (FF)
     - 0
     - 0
     - 13,558
     -
     - release.rst
   * - rel-1
     - release run from a clean clone with an empty build: flow to GDS, every database equal to finish-ru4-3; whole run with --release SIGNOFF PASS (30 passed); every own check passed; its ECO held
     - +46.4 (func)
     -
     - +4.2 (FF)
     - 0
     - 0
     - 13,409
     - 110,102
     - release.rst
   * - se3
     - whole run on eco-5 with --release and patience 6, beside rel-1's own checks: SIGNOFF PASS (31 passed)
     - +15.4 (func)
     -
     - +9.6 (FF)
     - 0
     - 0
     - 13,558
     -
     - release.rst
   * - rel-2
     - release run's second part in rel-1's clone and build: flow up to date; frozen block SIGNOFF PASS again (30 passed); ECO database equal to eco-5 by md5, SIGNOFF PASS with --release (31 passed); every own check of both passed
     - +15.4 (func)
     -
     - +9.6 (FF)
     - 0
     - 0
     - 13,558
     - 112,130
     - release.rst
   * - rebuild-1
     - ``make finish`` from an empty build on a new machine, 8 threads, 3 h 48 min: 5_route.odb, 6_final.odb, .def and .v equal to finish-ru4-3 by md5
     - +46.4 (func)
     -
     - +4.2 (FF)
     - 0
     - 0
     - 13,409
     - 110,102
     - route_eco.rst
   * - study-1
     - ``make kept-wire-study`` on the platform's example design: read-back 4 violations with the clock rule, 0 with its M1 spacing relaxed; 30 Vt swaps lost 61 nets' wires in the global route; the mended round 0 violations, 0 nets rewired by the router's own choice
     -
     -
     -
     -
     - 0
     -
     -
     - route_eco.rst
   * - eco-6
     - release 1.0's round over kept wires on the kit-update edit, first iteration only: 2,749,771 violations, then the router crashed (signal 11) before its DRC report
     -
     -
     -
     -
     -
     -
     -
     - route_eco.rst
   * - eco-7
     - ``make eco-kit ECO_ROUND=kept`` (Vt swaps' wires put back, clock rule relaxed on M1, updated wire RC): 1,320,223 violations at 30% of the first iteration, stopped
     -
     -
     -
     -
     -
     -
     -
     - route_eco.rst
   * - check-1
     - the router's own check (``eco/check_drc.tcl``) of rebuild-1's frozen database: whole die stopped at 45 GB; four 30 x 30 um boxes 19, 9, 18 and 52 violations on kept M2 and M3 wires
     -
     -
     -
     -
     -
     -
     -
     - route_eco.rst
   * - dbg-1
     - eco-7's edit written before its detailed route (``ECO_PRE_ROUTE_ODB``), 1,320,223 violations at 30% again; one worker of the first batch dumped and run alone: 6,942 violations (Rect Only, Cut Short, Short, Min Area), 261 of its 303 nets kept nets whose wires the ECO's in-session extraction had rewritten
     -
     -
     -
     -
     -
     -
     -
     - route_eco.rst
   * - rcx-1
     - the frozen database extracted with the updated rules in one session: 2,193 of 2,205 sampled routed nets (every 50th) have other wire shapes afterwards
     -
     -
     -
     -
     -
     -
     -
     - route_eco.rst
   * - study-2
     - ``make kept-wire-study`` case ``readback_rcx``: the example design's read-back with extraction in the session, 0 to 5,695 violations in the first iteration, then DRT-0206 (checkConnectivity error)
     -
     -
     -
     -
     -
     -
     -
     - route_eco.rst
   * - eco-8
     - ``make eco-kit ECO_ROUND=kept`` with the frozen database extracted apart: 23,569, 2,595, 1,568, 468, 292, 254, 220 violations in iterations 0 to 6 (38.1 GB peak); stopped in iteration 7, since 44 left were on nets without guides: 40 at clock nets' tapered pin segments against the rails, 4 a short at a cell whose inputs' nets the repair had exchanged
     -
     -
     -
     -
     - 219
     -
     -
     - route_eco.rst
   * - study-3
     - the example design's round with two gates' inputs exchanged and the clock nets routed again: 0 violations, 405 nets kept exactly, 4 rewired for changed pins, 2 for their rule, 0 by the router's own choice
     -
     -
     -
     -
     - 0
     -
     -
     - route_eco.rst
   * - eco-9
     - ``make eco-kit ECO_ROUND=kept`` with inputs' exchanged nets rewired and the clock nets routed again: 23,591, 2,614, 1,560, 415, 232, then 193 to 138 in iterations 5 to 10 (40.0 GB peak); stopped in iteration 11, the violations left lying mostly on new cells under kept M2 wires
     -
     -
     -
     -
     - 138
     -
     -
     - route_eco.rst
   * - study-4
     - the example design's round with kept nets over changed cells rewired: 0 violations; 394 nets kept exactly, 10 rewired over changed cells, 0 by the router's own choice, 1 kept with two patches added
     -
     -
     -
     -
     - 0
     -
     -
     - route_eco.rst
   * - eco-10
     - ``make eco-kit ECO_ROUND=kept`` with kept nets over changed cells rewired (4,244 more, 15,183 nets to route): 34,525 violations after iteration 0 (28 min 43 s, 38.2 GB); ended in iteration 1 when the session closed
     -
     -
     -
     -
     - 34,525
     -
     -
     - route_eco.rst
   * - study-5
     - the example design's round with its first route ended after iteration 0 (44 violations), then one further pass: a second ``detailed_route`` in the same session repeated the same 44 to iteration 64; ``eco/ripup_pass.tcl`` in a session of its own routed again the 19 nets named and 320 within 1 um from the round's guides: 0 violations in 3 iterations; compare fails without the pass's net list (180 rewired by no other cause) and passes with it (``make kept-wire-study``)
     -
     -
     -
     -
     - 0
     -
     -
     - route_eco.rst
   * - eco-11
     - ``make eco-kit ECO_ROUND=kept`` (eco-10 to its end): 34,525, 3,394, 1,898, 155, 24, 14, 13, 13, 1, 0 violations in iterations 0 to 9, detailed route 1 h 43 min 58 s after 10 min 23 s of pin access, 38.9 GB peak, make 2 h 18 min 25 s; 97,205 nets kept exactly, 54 kept with patches, 0 rewired by the router's own choice; setup +4.0 ps at SS, hold +10.2 ps at FF, round path +11.5 ps, one net at 330.2 ps slew (limit 320)
     -
     -
     -
     -
     - 0
     -
     -
     - route_eco.rst
   * - eco-12
     - ``make eco-repair-round`` on eco-11's database: 2 buffers on the slow net, 10 cells resized (4 up, 6 Vt), 41 nets routed: 143, 6, 1, 1, 0 violations in iterations 0 to 4 (57 min 33 s after 11 min 0 s of pin access, 38.9 GB); setup +28.0 ps at SS, hold +9.8 ps at FF, round path +34.8 ps, no slew or capacitance violation; but 20 nets rewired without a changed cell were left with neither wire nor guide and were not routed (se4); the session ended with status 1 on its script's tail, edited while it ran, after it had written the database and its reports
     - +28.0
     -
     - +9.8
     -
     - 0
     -
     -
     - route_eco.rst
   * - study-6
     - a second round on the example design's round database: 42 nets rewired, 22 routed, 22 left with neither wire nor guide and passed over by the router ("0 violations"); a pin taken off and put back, and ``grt::add_net_to_route``, gave them no guide; with a check the round stopped on them ("22 nets have neither wires nor a guide"); with the global route run again for them, 44 nets routed to 0 violations, no net without wires, 391 kept exactly, 0 rewired by the router's own choice (``make kept-wire-study``)
     -
     -
     -
     -
     -
     -
     -
     - route_eco.rst
   * - se4
     - ``signoff run signoff/ide_tx_eco.toml -j 8 --release`` on eco-12, beside its own checks: parasitics and lvs failed on 20 nets without wires (opens), 17 checks passed (slack 42 of 42, equiv, electrical, corners, bench, sdc and others); stopped after 38 minutes, before rtl, mutants, drc and the rest, to give the machine to eco-13
     -
     -
     -
     -
     -
     -
     -
     - route_eco.rst
   * - own-eco12
     - ``make eco-own-checks ECO_CLOCK_CHECK=0`` on eco-12 beside se4: no banned instance, 0.04% touched beyond the replacements (44 cells), SLVT 8.0%, all eight scan chains (8,250 flops), floorplan 0 failures, idle power 11.94% with gate-level tx_busy_pct 100.00; all passed, on a database with 20 open nets (the power figures read their partial parasitics); clock check not run
     -
     -
     -
     -
     -
     -
     -
     - route_eco.rst
   * - eco-13
     - ``make eco-repair-round ECO_ROUND=kept`` on eco-11's database with the global route run again for rewired nets without guides: 36 nets rewired, 20 of them without guides, 61 nets to route with the clock nets; 272, 7, 1, 0 violations in iterations 0 to 3 (28 min 14 s, 30 min 40 s, then under two minutes; 39.0 GB peak); its database and timing not yet written when the work was landed, not checked or signed off
     -
     -
     -
     -
     - 0
     -
     -
     - route_eco.rst
   * - rebuild-2
     - ``make finish`` from an empty build on a new machine, 8 threads, 2 h 28 min 25 s (detailed route step 1 h 35 min 40 s, 37.7 GB peak): 1_2_yosys.v, 3_place.odb, 4_cts.odb, 5_1_grt.odb, 5_route.odb, 6_final.odb, .def and .v equal to finish-ru4-3 by md5, so its figures are finish-ru4-3's (not measured again)
     -
     -
     -
     -
     -
     -
     -
     - route_eco.rst
   * - study-7
     - ``make kept-wire-study`` with two more cases: the round at 2 and 8 threads wrote the same database and DEF as at 4, byte for byte; the same edits with the whole-block route (``ECO_ROUTE=all``) routed 431 nets to 0 violations with no net left without wires
     -
     -
     -
     -
     - 0
     -
     -
     - route_eco.rst
   * - eco-14
     - ``make eco-kit ECO_ROUND=kept`` on rebuild-2's frozen database, 12 threads, alone, 1 h 39 min 25 s, 42.3 GB max RSS. First round: 9,912 cells changed, 15,183 nets routed, 34,525, 3,394, 1,898, 155, 24, 14, 13, 13, 1, 0 violations in iterations 0 to 9 (eco-11's sequence), pin access 5 min 16 s, detailed route 41 min 20 s, 41.3 GB peak; setup +4.0 ps at SS, 4 pins over the slew limit. Repair round: 2 buffers, 10 resized, 36 nets rewired (20 given guides by the global route run again), 61 nets routed: 272, 7, 1, 1, 0 in iterations 0 to 4, pin access 4 min 14 s, detailed route 23 min 16 s, 39.9 GB; after: setup +28.0 ps at SS, hold +9.8 ps at FF, round path +34.8 ps, GHASH +123.8 ps, no slew or capacitance violation (own extraction, updated rules). check-eco-wires PASS: 97,185 kept exactly, 54 kept with patches, rewired 8,342 pins changed, 2,032 new, 428 cell moved, 52 cell resized, 4,193 wire over a changed cell, 19 clock rule, 0 by the router's own choice, no net without wires; ndr-spacing PASS. eco-checks PASS: 0 banned, 0.04% touched, SLVT 8.0%. Signed off by se5
     - +28.0
     -
     - +9.8
     -
     - 0
     -
     -
     - route_eco.rst
   * - se5
     - ``signoff run signoff/ide_tx_eco.toml --release -j 12`` on eco-14 with repair_stage off the pending list: SIGNOFF PASS, 31 checks passed (antenna, rebuilt, levels not applicable), 53 min 48 s, 28.9 GB max RSS; setup +28.0 ps at SS (+117.9 TT, +144.2 FF), hold +34.7 SS, +18.6 TT, +9.8 FF, shift setup +618.1 ps, worst slew 319.5 ps, IR 1.96% and 2.39%, 93.45 mW, 0 opens in 112,313 signal nets, rtl 7 of 7, mutants 28 of 30 and 15 of 20
     - +28.0
     -
     - +9.8
     -
     - 0
     - 13,558
     - 112,134
     - route_eco.rst
   * - own-eco14
     - ``make -k eco-own-checks ECO_CLOCK_CHECK=0`` on eco-14 beside se5, 33 min: 0 banned instances, no macro or pin moved, 0.04% touched beyond the replacements (44 cells), SLVT 8.0%, eight scan chains with all 8,250 flops, floorplan 0 failures, idle power 11.95% (6.430 of 53.823 mW) with gate-level tx_busy_pct 100.00; all passed (check-eco-wires on eco-14 passed in eco-14's record)
     -
     -
     -
     -
     -
     -
     -
     - route_eco.rst
   * - clock-eco14
     - ``make clock-check`` on eco-14 with se5's parasitics: insertion 302.1 ps SS, 198.2 ps FF; skew 73.1 ps SS (build target 60 ps missed, limit 80), 49.1 ps FF; 16 passed, 0 failed
     -
     -
     -
     -
     -
     -
     -
     - route_eco.rst
   * - reserve-eco14
     - ``make reserve-check`` on eco-14 with se5's SS parasitics: round path +34.8 ps (below the 55 ps reserve at freeze, which the update may spend; not judged on the ECO database), GHASH loop +169.7 ps
     - +34.8 (round path)
     -
     -
     -
     -
     -
     -
     - route_eco.rst
   * - handoff-eco14
     - ``make handoff`` from eco-14 with se5's parasitics, 14 min 35 s, 1.8 GB, exit status 0: GDS, final netlist, abstract LEF, SDC by mode and corner, Liberty and SPEF per corner (593 MB under build/handoff), each corner's Liberty in a session of its own; dl_valid's clock-to-output at the smallest load 453.5 ps in the slow view and 273.5 ps in the fast one; dl_ready's budget 159.0 ps minimum and 559.0 ps maximum at FF
     -
     -
     -
     -
     -
     -
     -
     - route_eco.rst
   * - rel-3
     - ``make signoff SIGNOFF_FLAGS=--release JOBS=12`` in a clean clone at 170d838 on rebuild-2's build folder with the ECO's stamps removed: flow up to date; frozen block SIGNOFF PASS (30 passed, rel-1's figures) and every own check passed; the ECO over kept wires made again equal to eco-14 by md5 (6_1_fill_round1.odb, 6_final .odb, .def, .v; 1 h 34 min 31 s); ECO database SIGNOFF PASS (31 passed, every figure equal to se5's but the RTL bench's simulation time) and every own check passed, check-eco-wires and the clock check among them; status 0 after 3 h 29 min 55 s, 42.2 GB max RSS
     - +28.0
     -
     - +9.8
     -
     - 0
     - 13,558
     - 112,134
     - release.rst
   * - ci-clone-1
     - ``.ci/run`` on a clean clone of 17df7a5 with an empty HOME, on a new machine beside rebuild-3: "ci: 5 passed, 0 failed", exit status 0 after 26 min 17 s
     -
     -
     -
     -
     -
     -
     -
     - release.rst
   * - rebuild-3
     - ``make finish`` from an empty build on a new machine, 8 threads, 1 h 59 min 51 s (the first 26 min beside ci-clone-1; detailed route step 1 h 7 min 30 s, 37.2 GB peak): 1_2_yosys.v, 3_place.odb, 4_cts.odb, 5_1_grt.odb, 5_route.odb, 6_final.odb, .def and .v equal to finish-ru4-3 by md5, so its figures are finish-ru4-3's (not measured again)
     -
     -
     -
     -
     -
     -
     -
     - route_eco.rst
   * - check-2
     - the router's own check (``eco/check_drc.tcl``, 2 threads) on rebuild-3's 5_route.odb and 6_final.odb in check-1's box of 52 (x 50 to 80, y 110 to 140 um): the same 52 on both, byte for byte; 69 in a larger box with all 52 inside; 41 at nine 8 nm (M2) or 2 nm (M3) gaps between the via pads of one net that a wire of that net covers in the database; 48 s, 6.6 GB
     -
     -
     -
     -
     -
     -
     -
     - route_eco.rst
   * - eco-15
     - ``make eco-kit ECO_ROUND=all ECO_CORES=8`` on rebuild-3 (release 1.0's whole-block route on the scripts of af87cac and later), 1 h 15 min 59 s, 40.9 GB max RSS; detailed route 1 h 0 min 1 s, violations per iteration equal to eco-5's (38,980 ... 0 in 25); 6_final.def and .v equal to eco-5's by md5, 6_final.odb not; the ECO's own timing after the edits equal to eco-5's
     - +15.4 (func)
     -
     - +9.6 (FF)
     -
     - 0
     -
     -
     - route_eco.rst
   * - checks-eco15
     - ``make eco-checks ECO_ROUND=all`` on eco-15: 0 banned of 256,123 instances; 38 cells touched beyond the 11,885 of the replacements (0.03%, limit 6%), no macro or pin moved; SLVT 8.0% (limit 35%); 3 passed
     -
     -
     -
     -
     -
     -
     -
     - route_eco.rst
   * - se6
     - ``signoff run signoff/ide_tx_eco.toml --release -j 12`` on eco-15, alone: SIGNOFF PASS, 31 passed (antenna, rebuilt, levels not applicable), 51 min 13 s, 27.3 GB max RSS; 93.44 mW, wire length 700,240 um
     - +15.4
     -
     - +9.6
     -
     - 0
     - 13,558
     -
     - route_eco.rst
   * - ci-clone-2
     - ``.ci/run`` on a clean clone of 418c4d9 with an empty HOME, alone: "ci: 5 passed, 0 failed", exit status 0 after 23 min 49 s
     -
     -
     -
     -
     -
     -
     -
     - release.rst
   * - ps-rel11
     - ``signoff run signoff/ide_tx.toml --only parasitics,slack -j 8`` on release 1.1's frozen block (rebuild-3), alone: parasitics and slack passed (3 and 42 items), 3 min 25 s; SS, FF and TT SPEF for the hold measurement
     - +46.4
     -
     - +4.2 (FF)
     -
     -
     -
     -
     - scan_restitch.rst
   * - holdcount-rel11
     - ``make hold-count`` on release 1.1's 6_final.odb and 4_cts.odb: 7,392 and 7,228 hold buffers, 6,857 and 6,742 serving SI pins, 538.9 um2 (4.02% of the cell area) on 6_final; fails the bar of 1,000 as it should
     -
     -
     -
     -
     -
     - 13,409
     - 110,102
     - scan_restitch.rst
   * - faults-rel11
     - ``make hold-count-faults ODB=...`` on release 1.1's 6_final.odb: 1,001 hold buffers planted in front of SI pins, the count reads 7,858 and fails; 7 s
     -
     -
     -
     -
     -
     -
     -
     - scan_restitch.rst
   * - power-rel11
     - ``POWER_BUILD=build/power-rel11 scripts/power_check.sh`` on release 1.1's 6_final.odb and 6_final.spef, 2 threads, beside the flow: the figures of power-4 (53.143 mW workload, 6.470 mW idle, 12.17%); hold buffers 0.397 mW in the workload (0.75% of the standard cells), 12 min 25 s
     -
     -
     -
     -
     -
     -
     -
     - scan_restitch.rst
   * - hops-rel11
     - ``scripts/hold_hops.tcl`` on release 1.1's 4_cts.odb (placement estimate), 5_1_grt.odb (global route) and 6_final.odb (ps-rel11's SPEF) at FF and SS, each in a session of its own (45 s to 1 min 25 s, 1.1 to 1.8 GB); ``scripts/hold_margins.py``: largest loss to sign-off in the window at FF 6.8, 16.9 and 12.4 ps (near hops, far hops, functional, from global route)
     -
     -
     -
     -
     -
     -
     -
     - scan_restitch.rst
   * - restitch-test
     - flow/hooks/scan_restitch.tcl on release 1.1's 4_cts.odb in a session of its own: 8,250 flops stitched in 14 s, 6,506 hold buffers left on old hops removed; least SI hop slack 13.1 ps at FF without hold buffers; 7,341 hops on one leaf, 901 between leaves; hops 22.2 mm against 29.6 mm
     -
     -
     - +13.1 (FF, SI)
     -
     -
     -
     -
     - scan_restitch.rst
   * - repair-test
     - flow/hooks/hold_repair.tcl on restitch-test's database at FF alone (margins 7, 17, 13 ps): 8,207 near hops, 43 far; 5 hold buffers inserted, 1 serving SI pins; 51 s
     -
     -
     - +9.0 (FF)
     -
     -
     -
     -
     - scan_restitch.rst
   * - groute-restitch-1
     - ``make groute FLOW_CORES=8`` from the placed database with the stitch after the tree: stopped in the tree stage's hook (a global variable that ORFS's hook scope does not hold), about 10 min
     -
     -
     -
     -
     -
     -
     -
     - scan_restitch.rst
   * - groute-restitch-2
     - ``make groute FLOW_CORES=8``, alone: tree 13 min, global route 10 min; 376 hold buffers after the tree (1 on SI), 446 after global route (2 on SI); no overflow, 864,817 um of global route (883,388 um in release 1.1)
     - +42.7 (scan held off)
     - 0
     - +8.3
     - 0
     -
     - 12,908
     - 103,177
     - scan_restitch.rst
   * - finish-restitch-3
     - ``make finish FLOW_CORES=8`` from the placed database at 6c13f50 (chains stitched by the tree, hold margins by class, SDC read again after the tree), alone: 1 h 44 min; detailed route 1 h 14 min 54 s, 36.3 GB, 25 iterations to 0 violations; 376 hold buffers after the tree, 446 after global route (2 on SI), no overflow
     - +42.7 (global route, scan held off)
     - 0
     - +8.3 (global route)
     - 0
     - 0
     - 12,908
     - 103,175
     - scan_restitch.rst
   * - holdcount-r3
     - ``make hold-count`` on finish-restitch-3's 6_final.odb (and 4_cts.odb): 446 hold buffers (376), 2 serving SI pins (1), 32.5 um2, 0.25% of the cell area: PASS
     -
     -
     -
     -
     -
     - 12,908
     - 103,175
     - scan_restitch.rst
   * - faults-r3
     - ``make hold-count-faults`` on finish-restitch-3: 1,001 hold buffers planted in front of SI pins, the count reads 1,003 and fails, as it must; 11 s
     -
     -
     -
     -
     -
     -
     -
     - scan_restitch.rst
   * - power-r3
     - ``make power`` on finish-restitch-3 (6_final.spef), beside se7: workload 52.782 mW of standard cells (53.143 in release 1.1), idle 6.465 mW, 12.25% (limit 15%); hold buffers 0.036 mW in the workload; gate-level tx_busy_pct 100.00; 21 min 37 s
     -
     -
     -
     -
     -
     -
     -
     - scan_restitch.rst
   * - se7
     - ``signoff run signoff/ide_tx.toml --release -j 12`` on finish-restitch-3, alone but for power-r3: SIGNOFF FAIL on the record check alone (cell area 12,908 against the recorded 13,409, outside 2%); the other 29 checks passed, 53 min 16 s, 28.5 GB max RSS; setup +60.2 ps SS, hold +7.6 ps FF (+20.3 SS), IR 1.94/2.38%, 92.40 mW, wire 687,390 um
     - +60.2
     - 0
     - +7.6 (FF)
     -
     - 0
     - 12,908
     -
     - scan_restitch.rst
   * - hops-r3
     - ``scripts/hold_hops.tcl`` on finish-restitch-3's 4_cts.odb, 5_1_grt.odb and 6_final.odb (se7's SPEF) at FF and SS; largest loss from global route to sign-off in each class's window from its margin: 3.1 ps near hops, 9.5 ps far hops, 9.2 ps functional; least FF hold 7.6 ps
     -
     -
     - +7.6 (FF)
     -
     -
     -
     -
     - scan_restitch.rst
   * - vt-r3
     - ``make check-vt`` on finish-restitch-3: SLVT 14.6% (15,020 of 103,175), limit 35%: PASS
     -
     -
     -
     -
     -
     -
     -
     - scan_restitch.rst
   * - fp-r3
     - ``make floorplan-check`` on finish-restitch-3's 6_final.odb: outline, macros, pins and 8,250 scan flops as frozen, 0 failures
     -
     -
     -
     -
     -
     -
     -
     - scan_restitch.rst
   * - reserve-r3
     - ``make reserve-check`` on finish-restitch-3 with se7's SS SPEF: round path +89.1 ps, GHASH loop +183.9 ps (reserve 55 ps): 2 passed
     -
     -
     -
     -
     -
     -
     -
     - scan_restitch.rst
   * - clock-r3
     - ``make clock-check`` on finish-restitch-3 with se7's SPEF: clk insertion 298.7 ps SS, 192.8 ps FF; skew 71.9 ps SS (60 ps target missed, limit 80), 45.2 ps FF; 16 passed
     -
     -
     -
     -
     -
     -
     -
     - scan_restitch.rst
   * - se8
     - ``signoff run signoff/ide_tx.toml --record -j 12`` on finish-restitch-3, alone: SIGNOFF PASS, 29 passed (record written, not compared), 46 min 16 s, 28.7 GB max RSS; runs/signoff.csv's ide_tx rows now hold cell area 12,908.4 um2, setup +60.2 ps, hold +7.6 ps, 92.40 mW, 687,393 um
     - +60.2
     - 0
     - +7.6 (FF)
     -
     - 0
     - 12,908
     -
     - scan_restitch.rst
   * - scan-r3
     - ``make scan-shift ODB=...`` on finish-restitch-3's 6_final.odb, beside ci-clone-3: 8 chains shift their pattern through (1,111 flops each on chains 0 to 5, 1,107 on chain 6, 477 on chain 7, all inverting), all 8,250 scan flops traced; 9 passed, 3 min 52 s
     -
     -
     -
     -
     -
     -
     -
     - scan_restitch.rst
   * - ext-r3
     - ``scripts/hold_hops.tcl`` (FF) and ``scripts/net_slews.tcl`` (SS) on finish-restitch-3's 6_final.odb with the flow's extraction (6_final.spef) against se7's sign-off parasitics: hold loss 0.00 ps at all 17,472 endpoints, slew change 0.00 ps on all 102,257 signal nets
     -
     -
     -
     -
     -
     -
     -
     - eco_margins.rst
   * - slew-r3
     - ``scripts/net_slews.tcl`` on finish-restitch-3's 4_cts.odb (placement estimate) against 6_final.odb with se7's SS parasitics, ``scripts/slew_moves.py``: 101,743 nets compared, largest rise 81.43 ps among nets estimated from 160 ps (25.4% of the 320 ps limit), 0 nets over the limit
     -
     -
     -
     -
     -
     -
     -
     - eco_margins.rst
   * - trial-r3a
     - ``make eco-kit-trial ECO_CORES=3`` on finish-restitch-3 with release 1.1's repair (slew at the limit, hold 10 ps everywhere), beside se9: 2 slew nets, 14 hold buffers, 17 added and 31 resized beyond the replacements; estimate +32.5 ps setup SS, +10.1 ps hold FF; 11 min 6 s
     -
     -
     -
     -
     -
     -
     -
     - eco_margins.rst
   * - trial-r3b
     - ``make eco-kit-trial ECO_CORES=3`` with the derived margins (slew 26%, hold 10 ps functional, 1 ps scan hops), beside se9: 77 slew nets (30 resized, 94 buffers), 9 hold buffers, none on scan hops, 104 added and 43 resized beyond the replacements; estimate +35.0 ps setup SS, +8.4 ps hold FF; 12 min 23 s
     -
     -
     -
     -
     -
     -
     -
     - eco_margins.rst
   * - se9
     - ``signoff run signoff/ide_tx.toml --release -j 12`` on finish-restitch-3 against se8's record, beside the two trials and the measurements above: SIGNOFF PASS, 30 passed (record 22 of 22), 48 min 51 s; setup +60.2 ps, hold +7.6 ps, 92.40 mW, cell area 12,908 um2
     - +60.2
     - 0
     - +7.6 (FF)
     -
     - 0
     - 12,908
     -
     - eco_margins.rst
   * - eco-16
     - ``make eco-kit`` (``ECO_ROUND=kept``, 12 threads) on finish-restitch-3 with the derived margins, alone: first session 1 h 20 min 52 s, 40.5 GB (15,441 nets routed, 253 violations at iteration 64, 10 at best); the make target ended after the session; one pass of ``eco/ripup_pass.tcl`` by the recipe's settings, with the tree's rule nets routed again (1,133 nets, 0 violations in 9 iterations, 25 min 34 s, 37.3 GB; a first pass that kept the rule nets stalled at 62 and was stopped); the stamp written by hand; then ``make eco-kit``: repair round and final report, 39 min 25 s, 40.7 GB. After: setup +32.0 ps SS, hold +8.1 ps FF, round path +33.6 ps, worst slew 244.7 ps; 6_final.odb md5 bc1119ce1262
     -
     -
     -
     -
     -
     -
     -
     - eco_margins.rst
   * - holdcount-eco16
     - ``make hold-count POWER_ODB=...`` on eco-16's 6_final.odb: 457 hold buffers, 2 serving SI pins (limit 1,000), 33.3 um2 of 13,068.6 um2 cell area: PASS
     -
     -
     -
     -
     -
     -
     -
     - eco_margins.rst
   * - wires-eco16
     - ``check-eco-wires`` on eco-16: FAIL, 221 nets rewired by the router's own choice (224 already on the first route's database at iteration 64, before the pass); 89,138 kept exactly, 53 with patches; ndr-spacing PASS; ``check-banned`` 0 banned PASS, ``check-eco-changes`` 0.16% touched PASS
     -
     -
     -
     -
     -
     -
     -
     - eco_margins.rst
   * - se10
     - ``signoff run signoff/ide_tx_eco.toml --record -j 12`` on eco-16, started beside ``make eco-own-checks``, whose kit-update took the extraction rules away as the run began: SIGNOFF FAIL, every check that extracts stopped on the missing rules file; the 4 figures it wrote to runs/signoff.csv were taken back
     -
     -
     -
     -
     -
     -
     -
     - eco_margins.rst
   * - own-eco16
     - ``make -k check-vt scan-shift floorplan-check power ODB=...`` on eco-16 (the rest of ``eco-own-checks``, which stopped at check-eco-wires), beside se11: SLVT 8.5%; 8 chains shift through, 8,250 scan flops traced (9 passed); floorplan 0 failures; standard-cell power 53.491 mW workload, 6.429 mW idle (12.02%, limit 15%), leakage 0.204 / 0.301 mW, 73.44 mW in all; hold buffers 0.040 mW (0.07%): all passed, 39 min 48 s
     -
     -
     -
     -
     -
     -
     -
     - eco_margins.rst
   * - clock-eco16
     - ``make clock-check`` on eco-16 with se11's parasitics, beside se11: clk insertion 302.9 ps SS, 195.8 ps FF; skew 72.5 ps SS (60 ps target missed, limit 80), 45.9 ps FF; 16 passed
     -
     -
     -
     -
     -
     -
     -
     - eco_margins.rst
   * - se11
     - ``signoff run signoff/ide_tx_eco.toml --record -j 12`` on eco-16, beside own-eco16, clock-eco16 and handoff-eco16: SIGNOFF PASS, 30 passed (record written, not compared), 61 min 32 s; setup +26.8 ps SS (dl_ready to u_egress.ghash_count[3]), +110.8 TT, +137.8 FF; hold +30.2 SS, +15.5 TT, +8.1 ps FF; shift setup +607.1 ps; IR 2.41%; 93.12 mW; cell area 13,069 um2; wire 688,930 um; runs/signoff.csv's ide_tx_eco rows rewritten
     -
     -
     -
     -
     -
     -
     -
     - eco_margins.rst
   * - handoff-eco16
     - ``make handoff`` from eco-16 with se11's parasitics, beside se11: exit 0, 9 min 15 s (each corner's views in a session of their own)
     -
     -
     -
     -
     -
     -
     -
     - eco_margins.rst
   * - ci-clone-4
     - ``.ci/run`` on a clean clone of ccea924 with an empty HOME, after se11: "ci: 5 passed, 0 failed", 25 min 6 s
     -
     -
     -
     -
     -
     -
     -
     - eco_margins.rst
   * - bench-cut-0
     - ``make bench`` with the new resets run (cases 10 and 11, 109 cuts of a reload by ring_rst_n) against the RTL of 1562cae, in a scratch copy: 11 passed, 1 failed (resets: 21 of 74 and 15 of 35 cuts leave slot 0 valid with its old key, all from 0.1 to 10.1 ns after the edge that takes the CMD write), 5.03 s
     -
     -
     -
     -
     -
     -
     -
     - cut_load.rst
   * - bench-cut-1
     - ``make bench`` at 29f7469 (the repair): 12 passed, 5.90 s; resets 1.34 s, cuts 56 invalid / 18 new key / 0 failed and 32 / 3 / 0
     -
     -
     -
     -
     -
     -
     -
     - cut_load.rst
   * - model-cut-1
     - ``make model`` at 29f7469: both Murphi models, no error found (3,236,218 and 114,880 states); ``make check-model`` and ``make xcheck`` (11 passed) pass
     -
     -
     -
     -
     -
     -
     -
     - cut_load.rst
   * - func-cut-1
     - ``signoff run signoff/ide_tx.toml --only lock,design,bench,coverage,mutants -j 4`` at fea8e6e, beside finish-cut-1: SIGNOFF PARTIAL, 5 passed; coverage 98.98% of lines, 97.32% of branches; mutants 28 of 30, 15 of 20 in control (survivors 1, 27; 96, 99, 103, 105, 106, none in the repaired lines); mutants 43 min
     -
     -
     -
     -
     -
     -
     -
     - cut_load.rst
   * - finish-cut-1
     - ``make finish FLOW_CORES=8`` from an empty build at fea8e6e (the repaired RTL, release 1.2's flow): stopped once in the detailed route's pin access and started again from the same stamps; place repair +1.6 ps, 100,733 cells; tree repair +15.4 ps (40 ps target missed on u_gate_ring's ENA, tl_ready and u_ring_cdc.u_core_reset_copy.chain[0]/D); global route 871,166 um, setup +13.6 ps, hold +7.35 ps, no overflow; detailed route to 0 violations, 6_final.odb written; the session ended in the final report and the machine was replaced, so nothing of this run was kept and no sign-off ran on it
     - +13.6 (global route)
     -
     - +7.35 (global route)
     - 0
     - 0
     -
     - 100,733 (placement)
     - cut_load.rst
   * - finish-cut-2
     - ``make finish`` (FLOW_CORES=8) from an empty build on a new machine at 86e391f (the RTL and flow of finish-cut-1), alone: 3 h 44 min; synthesis to placement about 25 min; the tree and global route equal to finish-cut-1's in every figure read (tree repair +15.36 ps, 637 + 3 + 206 hold buffers, global route +13.56 ps setup, +7.35 ps hold, no overflow); detailed route 2 h 21 min, 35.9 GB peak, iteration 28 to 0 violations, 692,206 um; final IR drop by the flow 70.3 mV VDD, 67.9 mV VSS; 103,812 standard cells, 12,957.0 um2; not yet signed off
     - +13.6 (global route)
     -
     - +7.35 (global route)
     - 0
     - 0
     - 12,957
     - 103,812
     - cut_load.rst
   * - vt-cut2
     - ``make check-vt`` on finish-cut-2's 6_final.odb: SLVT 13.4%, limit 35%: PASS
     -
     -
     -
     -
     -
     -
     -
     - cut_load.rst
   * - fp-cut2
     - ``make floorplan-check`` on finish-cut-2's 6_final.odb: outline, macros, pins and 8,250 scan flops as frozen, 0 failures
     -
     -
     -
     -
     -
     -
     -
     - cut_load.rst
   * - holdcount-cut2
     - ``make hold-count`` on finish-cut-2's 6_final.odb: 1,007 hold buffers (858 functional, 119 at macros, 19 both, 8 on SI pins, 3 on SI and functional), 73.4 um2, 0.57% of the cell area; 11 serve SI pins, at most 1,000: PASS
     -
     -
     -
     -
     -
     - 12,957
     - 103,812
     - cut_load.rst
   * - scan-cut2
     - ``make scan-shift`` on finish-cut-2's 6_final.odb: 8 chains shift their pattern through (1,111 flops each on chains 0 to 5, 1,107, 477; all inverting), all 8,250 scan flops traced; 9 passed, 5 min 20 s
     -
     -
     -
     -
     -
     -
     -
     - cut_load.rst
   * - power-cut2
     - ``make power`` on finish-cut-2 (6_final.spef), beside the other own checks: workload 52.832 mW of standard cells, idle 6.434 mW, 12.18% (limit 15%): PASS; hold buffers 0.047 mW in the workload; gate-level tx_busy_pct 100.00; 19 min 41 s
     -
     -
     -
     -
     -
     -
     -
     - cut_load.rst
   * - se12
     - ``signoff run signoff/ide_tx.toml --record -j 12`` on finish-cut-2's 6_final.odb at 56d2493, alone: SIGNOFF PASS, 29 passed (N/A: frozen, antenna, rebuilt, levels; record written, not compared), about 72 min (47 GB of memory and 27 GB of swap at its peak); setup +28.0 ps SS, hold +5.6 ps; cell area 12,957 um2; wire 692,210 um; 92.46 mW; 98,607 cells after synthesis; 34,943 timed endpoints, 17 exceptions over 1,662; first ciphertext 31 cycles, tx_busy_pct 100, 3-DW 100; runs/signoff.csv's ide_tx rows rewritten
     - +28.0
     -
     - +5.6
     -
     - 0
     - 12,957
     -
     - cut_load.rst
   * - finish-cut-3
     - ``make finish FLOW_CORES=8`` from an empty build on a new machine at f5c8891 (the RTL, flow and scripts of finish-cut-2), alone: 3 h 20 min, 36.2 GB peak in detailed route (2 h 24 min); the same figures as finish-cut-2 wherever read (tree repair +15.36 ps, 637 + 3 + 206 hold buffers, global route +13.56 ps setup, +7.35 ps hold, no overflow, detailed route to 0 violations, 692,206 um); 6_final.odb md5 05b4e3d80081, 6_final.def abce06b5a2f7, 6_final.v 81bc2e44801b
     - +13.6 (global route)
     -
     - +7.35 (global route)
     - 0
     - 0
     - 12,957
     - 103,812
     - cut_load.rst
   * - se13
     - ``signoff run signoff/ide_tx.toml --release -j 12`` on finish-cut-3's 6_final.odb at 8a9d617 against se12's record, alone: SIGNOFF PASS, 30 passed (record 22 of 22; frozen, antenna, rebuilt, levels not applicable), 1 h 16 min 57 s, 28.4 GB max RSS; setup +28.0 ps SS, +88.5 TT, +121.6 FF; hold +30.1 SS, +14.8 TT, +5.6 ps FF; shift setup +594.6 ps; worst slew 301.3 ps; IR 1.77% VDD, 2.74% VSS; 92.46 mW; 0 of 103,969 signal nets open; DRC on 85 of 425 windows; rtl 7 of 7 (7,934 of 8,381 registers proved, 447 of 25,880 points by 64 random runs); coverage 98.98% and 97.32%; mutants 28 of 30, 15 of 20
     - +28.0
     -
     - +5.6
     -
     - 0
     - 12,957
     - 103,812
     - cut_load.rst
   * - own-cut3
     - ``make -k own-checks hold-count`` on finish-cut-3's 6_final.odb with se13's parasitics (SS.spef, FF.spef) at 92b1713, beside eco-17's first session, 44 min: xcheck 11 passed; SLVT 13.4% (limit 35%) PASS; scan shift 9 passed (8 chains, 8,250 flops); clock check FAIL, 14 passed and 2 failed: clk insertion 324.3 ps SS (320 ps target missed, limit 350), 214.6 ps FF; skew 83.0 ps at SS in func and shift (limit 80 ps; 79.1 ps without derates; latest sinks the clock pins of u_keyslot's counter banks 0 and 1 at 324.3 and 322.9 ps, earliest a round-key flop of u_ring's unit 3 at 241.3 ps), 55.1 ps FF; reserve: round path +58.7 ps, GHASH loop +194.2 ps (at least 55) PASS; floorplan 0 failures; standard-cell idle power 12.18% (6.434 of 52.832 mW, limit 15%) PASS, gate-level tx_busy_pct 100.00, hold buffers 0.047 mW; hold buffers 1,007, 11 serving SI pins (limit 1,000) PASS
     -
     -
     -
     -
     -
     -
     -
     - cut_load.rst
   * - finish-trim-1
     - ``make route FLOW_CORES=8`` from an empty build on a new machine (the inputs of every stage through route those of c613528), then ``make finish FLOW_CORES=8`` at 6e92382, which adds the trim stage, alone: route 3 h 30 min (detailed route 2 h 30 min, 36.7 GB peak), trim 8 min, finish 10 min; the same route as finish-cut-3 wherever read (global route +7.35 ps hold, detailed route to 0 violations, 692,206 um); trim: clk sinks at SS 241.3 to 324.3 ps before (skew 83.0 ps, as own-cut3), 202 swaps on 162 leaf buffers (162 to LVT, 40 of them on to RVT), 0 refused, 252.3 to 324.3 ps after (skew 72.0 ps), round-path reserve 58.7 to 58.8 ps; 6_final.odb md5 482d9ef8a3b2, 6_final.def e7602f58815b, 6_final.v c4c4f760c186; the picture is byte for byte finish-cut-3's
     - +28.0 (se14)
     -
     - +5.9 (se14)
     - 0
     - 0
     - 12,957
     - 103,812
     - clock_trim.rst
   * - se14
     - ``signoff run signoff/ide_tx.toml --release -j 12`` on finish-trim-1's 6_final.odb at 6e92382 against se12's record, with 32 GB of swap (24 GB less than the runs before) and two short timing sessions of a few GB beside its first 10 minutes: SIGNOFF FAIL, 29 passed, failed: rtl, whose read of the RTL by read_slang was killed by the kernel for want of memory (yosys exited with -9) at 830 s; every other check passed, record 22 of 22; setup +28.0 ps SS, +88.5 TT, +121.6 FF; hold +30.1 SS, +14.8 TT, +5.9 ps FF; shift setup +594.6 ps; worst slew 301.3 ps; IR 1.77% VDD, 2.74% VSS; 92.27 mW; 0 of 103,969 signal nets open; clock port skew within 50 ps at every corner; 44 min
     - +28.0
     -
     - +5.9
     -
     - 0
     - 12,957
     - 103,812
     - clock_trim.rst
   * - own-trim1
     - ``make -k own-checks hold-count`` on finish-trim-1's 6_final.odb with se14's parasitics (SS.spef, FF.spef) at 6e92382, beside the last 7 minutes of se14 and the first 35 of se15, 51 min: xcheck 11 passed; SLVT 13.3% (limit 35%) PASS; scan shift 9 passed (8 chains, 8,250 flops); clock check 16 passed: clk insertion 324.3 ps SS (320 ps target missed, limit 350), 214.6 ps FF; skew 72.0 ps at SS in func and shift (limit 80 ps, 60 ps target missed; 68.6 ps without derates; latest the clock pin of u_keyslot's counter bank 0, earliest u_cipher/keystream_memory[2][102] at 252.3 ps), 52.0 ps FF; reserve: round path +58.8 ps, GHASH loop +188.8 ps (at least 55) PASS; floorplan 0 failures; standard-cell idle power 12.21% (6.428 of 52.640 mW, limit 15%) PASS, gate-level tx_busy_pct 100.00, hold buffers 0.047 mW; hold buffers 1,007, 11 serving SI pins (limit 1,000) PASS
     -
     -
     -
     -
     -
     -
     -
     - clock_trim.rst
   * - se15
     - ``signoff run signoff/ide_tx.toml --release -j 12 --out build/signoff/se15`` on finish-trim-1's 6_final.odb at 6e92382 (679d0a3 added only records) against se12's record, with 56 GB of swap, beside the last 35 minutes of own-trim1: SIGNOFF PASS, 30 passed (record 22 of 22; frozen, antenna, rebuilt, levels not applicable), 1 h 17 min; setup +28.0 ps SS, +88.5 TT, +121.6 FF; hold +30.1 SS, +14.8 TT, +5.9 ps FF; shift setup +594.6 ps; worst slew 301.3 ps; IR 1.77% VDD, 2.74% VSS; 92.27 mW; 0 of 103,969 signal nets open; DRC on 85 of 425 windows; rtl 7 of 7 (7,934 of 8,381 registers proved, 447 of 25,880 points by 64 random runs); coverage 98.98% and 97.32%; mutants 28 of 30, 15 of 20; sign-off's clk skew figure 53.8 ps
     - +28.0
     -
     - +5.9
     -
     - 0
     - 12,957
     - 103,812
     - clock_trim.rst
