CI flow
=======

Run ``ci-flow-1`` was ``make ci-flow`` on an empty build folder: synthesis,
floorplan and global placement, then the checks of the placed database and
the early sign-off run. It took 15 min 15 s on 8 threads.

.. list-table:: Steps
   :header-rows: 1

   * - step
     - time
   * - Yosys (ABC 181 s of it), peak 6.9 GB
     - 7 min 59 s
   * - netlist to database
     - 16 s
   * - floorplan, scan swap, macros, taps, grid
     - 1 min 20 s
   * - global placement with chain stitching
     - 3 min 2 s
   * - ``flow/check_placed.tcl``, func and shift
     - about 1 min 30 s
   * - ``scripts/check_floorplan.tcl``
     - about 30 s
   * - ``signoff run --early``
     - about 1 min 15 s

The placed database passed its own checks (``check_placed: 9 macros, 0
failures`` in both modes, ``check_floorplan: 0 failures``). The scan hooks
swapped 8,244 flops and stitched them into chains of 1,110 (chains 0 to 5),
1,107 (chain 6) and 477 flops (chain 7, ring_clk).

The early sign-off run failed on the SDC::

   FAIL  sdc          22 of 23 items passed, 80 s
           fail input_delay/func: rst_n: no [[timing.port]] gives input_ns (the SDC
           has [0, 0.45] ns as written at SS); scan_in[0], scan_in[1], scan_in[2]
           and 5 more: no [[timing.port]] gives input_ns (the SDC has [0, 0] ns
           as written at SS)

The locked limits give the tl_ budget to ``tl_*`` alone, while the reset
plan gives it to ``rst_n`` as well. ``signoff/ide_tx.toml`` now names
``rst_n`` under a [[timing.port]] of its own with the same budget. The zero
input delay on ``scan_in`` in functional mode was replaced by case analysis
at 0, since scan_in reaches only SI pins there. The early run was repeated
on the same database::

   PASS  constrained  19 of 19 items passed, 72 s
           note: timed by set_max_delay alone, with no port budget: ring_rst_n
   PASS  sdc          23 of 23 items passed, 76 s
   PASS  exceptions   3 of 3 items passed, 76 s
   SIGNOFF PARTIAL ide_tx (not signed off): 5 passed

.. list-table::
   :header-rows: 1

   * - check
     - first run
     - after the fix
   * - check_placed, func and shift
     - pass
     - pass
   * - check_floorplan
     - pass
     - pass
   * - signoff --early, sdc
     - 22 of 23
     - 23 of 23
   * - signoff --early, verdict
     - FAIL
     - PARTIAL (best possible)

Run ``ci-flow-2`` repeated the whole target with the corrected files and
the RTL as it stood then, whose GHASH had shrunk from 21,312 to 13,063
cells. It passed (exit status 0) in 10 min 45 s: Yosys 6 min 6 s, global
placement 1 min 7 s, the floorplan steps about 1 min 30 s, the checks and
the early sign-off run the rest. The outline followed the smaller netlist
(die 243.810 x 162.540 um, core 239.490 x 158.220 um, 54.2% after global
placement).

.. list-table::
   :header-rows: 1

   * - figure
     - ci-flow-1
     - ci-flow-2
   * - time
     - 15 min 15 s
     - 10 min 45 s
   * - exit status
     - 2 (sdc)
     - 0
   * - cell area after synthesis (um2)
     - 13,020.7
     - 11,644.6

Run ``ci-flow-3`` repeated the target in the build folder of run
``place-ru4-4``, after the stage targets beyond placement were added. Its
global placement was current, so only the checks and the early sign-off run
were done (2 min 8 s). Both modes of ``flow/check_placed.tcl`` and
``scripts/check_floorplan.tcl`` passed with 0 failures, and the early run
ended as before::

   PASS  sdc          23 of 23 items passed, 92 s
   SIGNOFF PARTIAL ide_tx (not signed off): 5 passed

The stamps now hash the hooks of each stage with that stage alone, so an
edit to a clock-tree hook no longer reruns the floorplan.

Run ``ci-4`` ran ``bash .ci/run`` on a clean clone of commit 38c6942 with
HOME unset, as CI does. Every step passed (``ci: 4 passed, 0 failed``,
exit 0) in about 30 minutes: the model check, the four-state reset check
(11 of 11), ``signoff run --only lock,design,bench,coverage,mutants``
(mutants 935 s, 27 of 30 caught) and ``make ci-flow`` with the early
sign-off run (5 of 5 passed, SIGNOFF PARTIAL). A detailed route ran on the
same machine at the time, so the figure is longer than CI alone needs.
