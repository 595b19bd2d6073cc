Second pass to GDS
==================

The second pass rebuilt the block from the floorplan with the denser grid
(``ir_first.rst``) and the balanced clock tree (``clock_tree_balance.rst``),
and with rst_n held inactive in the shift SDC. Synthesis was not repeated,
since its inputs were unchanged. All stages ran with 8 threads.

.. list-table::
   :header-rows: 1

   * - run
     - stage
     - time
     - result
   * - place-ru4-5
     - floorplan and placement
     - 8 min
     - 102,064 cells after repair
   * - cts-ru4-5
     - clock tree and repair
     - 6 min 22 s
     - 109,576 cells
   * - groute-ru4-5
     - global route
     - 9 min 17 s
     - 0 overflow, WNS +13.2 ps, hold +20.0 ps
   * - route-ru4-3
     - detailed route
     - ended at 20% of the first iteration
     - ended by the kernel for memory at 23 GB, while Yosys processes of an ended sign-off run still held about 28 GB
   * - route-ru4-4
     - detailed route
     - 1 h 24 min, peak 37.3 GB
     - 0 violations
   * - eco-1
     - repair stage
     - stopped
     - see ``route_eco.rst``
   * - finish-ru4-2
     - fill, extraction, GDS
     - 6 min
     - GDS written

The own checks on the final database of finish-ru4-2 (``6_final.odb`` with
the flow's extracted SPEF at both corners) gave:

.. list-table::
   :header-rows: 1

   * - check
     - result
   * - clk insertion and skew, SS
     - 301.0 ps and 58.0 ps (limit 350 and 80, build target 320 and 60), func and shift
   * - clk insertion and skew, FF
     - 195.3 ps and 37.9 ps
   * - SLVT share
     - 14.0%
   * - scan shift
     - all eight chains, 8,258 flops
   * - floorplan
     - 0 failures on the placed and on the routed database

Run ``signoff-2`` ran every check that the layout can change
(``--only`` with all but design, bench, coverage, mutants, rtl, goals,
faults and record, which rest on the RTL and are unchanged since signoff-1,
or have no verdict there). Functional setup and hold were met at every
corner: the worst setup path at SS keeps +34.1 ps (``u_keyslot``), the
round path +42.1 ps. The setup miss of shift mode is gone. The shift hold
misses at the scan inputs remain (-28.5 ps at SS), since the repair stage
that answers them is not on the path to GDS yet.

signoff-2 ended in 25 minutes (6 jobs)::

   SIGNOFF FAIL ide_tx (not signed off): 19 passed; failed: slack; open: ir,
   electrical; not run: design, bench, coverage, mutants, rtl, frozen,
   antenna, rebuilt, levels, goals, faults, record

DRC of the second GDS passed with the denser grid. The slack check failed
only on the pending row for the shift setup miss, under which nothing
failed any more, and the row has been removed. Static IR drop read 2.23% on
VDD and 3.26% on VSS (22.9 mV at the counter bank in the south-west
corner). The electrical misses are those of the routed block before repair:
12 S-box pins over 320 ps at SS (356 ps worst) and 15 scan ports without a
buffer.

The own idle power check gave 6.48 mW idle against 53.38 mW sustained,
12.14% of full load (limit 15%).
