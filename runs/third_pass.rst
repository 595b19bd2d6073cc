Third pass to GDS
=================

The third pass rebuilt the block from synthesis to take each miss of
signoff-2 at its cause. All stages ran with 8 threads, the detailed route
alone on the machine.

.. list-table::
   :header-rows: 1

   * - miss in signoff-2
     - cause
     - fix in the flow
   * - 15 scan ports without a buffer, shift hold at scan_in -28.5 ps
     - global placement buffered the ports before the chains were stitched,
       and the flow's SDC gave the scan ports no budget, so hold repair after
       the tree never saw the scan inputs
     - the stitch hook buffers every port that still meets logic (16
       buffers), and the flow's SDC gives the scan ports the shift mode's
       hold budgets and setup budgets of 40% of the functional period
   * - 12 S-box pins over the 320 ps slew limit at SS (356 ps)
     - long two-pin nets in the round units with weak drivers (INVx1,
       AO32x1); global route read 17.3 fF and 286 ps where extraction read
       21.2 fF and 351 ps, and repair_design had no margin
     - ``SLEW_MARGIN`` and ``CAP_MARGIN`` of 25%; 208 nets lay between 75%
       of the limit and the limit at global route in the second pass
   * - static IR drop 3.26% on VSS at the counter banks
     - half of the drop lay between the cells beside the banks (11 mV) and
       the banks' own supply pins (22.9 mV), which met one or two M5 core
       straps each, and the nearest VSS bump was 54 um away
     - M5 straps every 2.16 um over the counter banks and the hash-subkey
       bank, and a bump map shifted to 12.5 + 50i (VDD) and 37.5 + 50i
       (VSS), both stated in the integration notes
   * - round path +42.1 ps against the 55 ps reserve
     - an INVx1 RVT behind the state register drove ten loads in 177 ps, and
       timing repair stopped at +20 ps at global route
     - ``SETUP_SLACK_MARGIN`` of 40 ps after the tree and at global route
   * - rtl: 734 registers not proved (rtl-1, ``rtl_check.rst``)
     - Yosys recoded four state machines
     - ``fsm_encoding`` none on every wire before synthesis

Two faults of the new flow were found on the way. Hold repair and setup
repair after placement spent their iterations on the path from ring_rst_n
through the reset bypass to ring_out_frame, which reads -3.2 ns when
scan_mode is free and exists in no sign-off mode, and left 1,114 endpoints
unrepaired. The flow's SDC now leaves that path untimed, with the reason.
The port buffers are made with odb, because STA does not find the chain
nets by name in the hook that creates them.

Grid trial
----------

Before the pass, the routed block of the second pass was given the new grid
and bump map (ir-grid-d, ``build/lead/pdn``) and run through sign-off's
power and ir checks::

   PASS  ir           2 of 2 items passed, 1082 s
   drop/VDD  2.0724 % (at most 3), 14.5 mV at clkbuf_sram_8 (97.038, 86.13)
   drop/VSS  2.2426 % (at most 3), 15.7 mV at clkbuf_leaf_166_clk_ring (58.698, 7.56)

The worst points left the counter banks (22.9 mV on VSS before) for clock
buffers in the middle and south of the die.

Stages
------

.. list-table::
   :header-rows: 1

   * - run
     - stage
     - time
     - result
   * - synth-ru4-3
     - synthesis with the RTL's state encodings
     - 8 min 52 s
     - 11,631 um2 of cells and 604 um2 of scan growth, the frozen outline
   * - place-ru4-6
     - floorplan and placement
     - 7 min
     - setup repaired from -442 ps to +0.9 ps (ideal clocks)
   * - cts-ru4-6
     - clock tree and repair
     - 14 min 9 s
     - 7,228 hold buffers (shift paths and scan inputs)
   * - groute-ru4-6
     - global route
     - 11 min 5 s
     - 0 overflow, functional WNS +43.7 ps, round path +72.4 ps, GHASH
       +167.8 ps, hold +20.0 ps

At global route the round path gained 52 ps over groute-ru4-5 (+20.2 ps).
Its state register now drives an INVx2 and a load-splitting BUFx6f instead
of one INVx1 (77 ps and 46 ps against 177 ps)::

   113.08  401.76 ^ u_ring/g_unit[3].g_middle.u_round/state[8]$_DFF_P_/QN (SDFHx1_ASAP7_75t_L)
    76.87  478.63 v u_ring/g_unit[3].g_middle.u_round/_1308_/Y (INVx2_ASAP7_75t_R)
    45.56  524.19 v load_slew1317/Y (BUFx6f_ASAP7_75t_L)
   * - route-ru4-5
     - detailed route, fill, final report and GDS
     - 1 h 17 min, 37.1 GB peak
     - 0 violations (39,809 after the first iteration, 7,025 after the second)
   * - finish-ru4-3
     - final report again, after the port-name fix below
     - 5 min
     - 110,102 standard cells without fill and taps

Port names
----------

The first whole sign-off run on route-ru4-5 failed ``structure`` with eight
combinational loops through the scan_out port buffers and eight nets with
fighting drivers. The buffers had moved each scan_out port to a net of its
own, and the chain's net kept the port's name, which the written netlist
joined to the port. The final report now renames such nets before it writes
the database and the netlist (``flow/hooks/final_report.tcl``), which left
the layout unchanged and needed only the finish stage again.

Sign-off
--------

The whole run signoff-3 (``-j 2 --record``) passed 13 checks (lock, size,
structure, design, grid, LVS, equiv, placement, crossings, parasitics,
electrical, slack, corners) and was then ended by the kernel for memory
after 39 minutes. The checker held 28 GB for the rtl compare while the
mutants' survivor proofs held 15 and 7 GB. An earlier start of it had
already lost the rtl check's Yosys for memory beside the own power check and
a CI flow run. The remaining checks were run in parts, each with its own
output folder and nothing large beside it::

   PASS  slack        42 of 42 items passed, 1378 s
   PASS  electrical   13 of 13 items passed, 1376 s
   PASS  rtl          7 of 7 items passed, 1439 s
        note: not a full proof: 446 of 25880 compare points rest on 20000 random cycles
   PASS  gatesim      24 of 24 items passed, 812 s
   PASS  coverage     3 of 3 items passed, 1238 s
   PASS  routing      5 of 5 items passed, 1423 s
   PASS  bench        16 of 16 items passed, 1440 s
   PASS  power        4 of 4 items passed, 1441 s
   PASS  macros       15 of 15 items passed, 1460 s
   PASS  clocks       16 of 16 items passed, 1598 s
   PASS  ir           2 of 2 items passed, 1651 s
        drop/VDD 1.9436 % (at most 3), 13.6 mV at clkbuf_4_9__f_clk_ring (134.622, 31.59)
        drop/VSS 2.3644 % (at most 3), 16.6 mV at u_ring/g_unit[0].g_inject.u_round/round_key[82]$_DFF_P_ (58.023, 26.46)
   PASS  drc          3 of 3 items passed, 2283 s
   ERROR goals        2 of 5 items passed, 0 s
        error die_area_um2: this run measured no figure die_area_um2

rest-3 also passed sdc, constrained, exceptions and faults, with line and
branch coverage of 98.98% and 97.32% and 92.76 mW on the workload at TT. Its
goals check found no die figures, because the layout checks that measure
them (placement, grid) were in signoff-3, where they passed; the outline is
the frozen one (floorplan check, 0 failures). The mutants were not drawn on
the extended bench outside CI.

.. list-table::
   :header-rows: 1

   * - figure
     - signoff-2 (finish-ru4-2)
     - third pass (finish-ru4-3)
     - run
   * - setup, func at SS
     - +34.1 ps
     - +46.4 ps
     - signoff-3
   * - round path at SS (own check)
     - +42.1 ps
     - +73.3 ps
     - own check
   * - GHASH loop at SS (own check)
     - 
     - +192.9 ps
     - own check
   * - hold at FF, func and shift
     - met
     - +4.2 ps
     - signoff-3
   * - shift hold at the scan inputs
     - -28.5 ps
     - met
     - signoff-3
   * - pins over the slew limit
     - 12 (356 ps)
     - 0
     - signoff-3
   * - ports without a buffer
     - 15
     - 0
     - signoff-3
   * - rtl
     - no verdict, then 734 registers not proved (rtl-1)
     - passed
     - rtl-3
   * - clk insertion and skew at SS
     - 301.0 ps, 58.0 ps
     - 298.7 ps, 72.6 ps
     - own check
   * - SLVT share
     - 14.0%
     - 13.8%
     - own check
   * - static IR drop, VDD and VSS
     - 2.23%, 3.26%
     - 1.94%, 2.36%
     - rest-3
   * - coverage, lines and branches
     - 99.0%, 97.3% (signoff-1)
     - 98.98%, 97.32%
     - rest-3

The skew at SS rose from 58.0 to 72.6 ps, within the 80 ps limit but over
the 60 ps build target, so the margin kept for the kit update shrank from 22
to 7 ps. The counter banks, which the tree clocks late for their input path,
now set the insertion (298.7 ps) against the earliest register (226.1 ps).

Own checks on finish-ru4-3: reset x-check 11 passed, SLVT share 13.8%, scan
shift through all eight chains (8,250 flops), floorplan check 0 failures,
clock check 16 passed, round-path reserve 2 passed (and seen failing at a
reserve of 100 ps). The idle-power check did not run through: its gate-level
idle run stalls on ring commands (``STATUS busy after 100 reads``) in its
own Verilator simulation with the kit's RVT cell models, while sign-off's
gatesim passes all 24 runs on the same netlist. The fault is not found yet,
and the check stays on the pending list.

Whole run
---------

signoff-4 is one whole run on finish-ru4-3 (``signoff run
signoff/ide_tx.toml -j 4 --record``), with nothing else large beside it for
its first 40 minutes. A swap file of 56 GB on this machine absorbed the
overlap of the rtl compare (23 GB) with the mutants' survivor proofs (12 and
10 GB), which had ended signoff-3. It took 55 minutes 33 seconds with a
peak of 30.7 GB in one process. Every check that judges the block passed::

   PASS  slack        42 of 42 items passed, 1404 s
   PASS  rtl          7 of 7 items passed, 2778 s
   PASS  gatesim      24 of 24 items passed, 2587 s
   PASS  mutants      2 of 2 items passed, 3221 s
   PASS  drc          3 of 3 items passed, 2939 s
   PASS  goals        8 of 8 items passed, 0 s
   FAIL  record       0 of 1 items passed, 0 s
        fail pending/*: nothing fails under the pending row ide_tx:record: remove the row
        note: 20 figures were written to runs/signoff.csv, not compared
   SIGNOFF FAIL ide_tx (not signed off): 29 passed; failed: record; not applicable: frozen, antenna, rebuilt, levels

The only failure is the pending row that the run itself made stale, so the
row is gone and ``runs/signoff.csv`` (written by ``--record``) is
committed. A whole run that ends in SIGNOFF PASS must still be made against
it. The mutants were drawn on the extended bench here for the first time
outside CI: 28 of 30 caught with one proved equivalent (survivors 1 and 27),
and 15 of 20 in control logic. The rtl check proved 7,935 of 8,381
registers' next states, and 64 random runs of 20,000 cycles found no
difference in the rest. Slack and IR agree with signoff-3 and rest-3 to the
last digit.

signoff-5 repeated the whole run on the same database with the stale row
gone and ``runs/signoff.csv`` in place, beside the stopped ECO session. It
ended in SIGNOFF PASS after about 68 minutes, every figure within 2% of the
record::

   PASS  mutants      2 of 2 items passed, 4078 s
   PASS  rtl          7 of 7 items passed, 3362 s
   PASS  record       22 of 22 items passed, 0 s
   SIGNOFF PASS ide_tx: 30 passed; not applicable: frozen, antenna, rebuilt, levels

The database was built by the flow files of this commit range (the content
stamps of every stage are unchanged), but not from an empty build folder.

own-5 ran every own check on the same database in one ``make -k
own-checks``, with the parasitics of signoff-5: reset x-check, SLVT share
13.8%, scan shift through all eight chains, clock check 16 passed, round
path +73.3 ps and GHASH loop +192.9 ps against the 55 ps reserve, floorplan
check 0 failures, and idle power 12.17% of the workload with 100.00
tx_busy_pct in the gate-level workload run. All passed (exit 0).
