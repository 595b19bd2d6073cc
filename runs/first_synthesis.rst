First synthesis with scan
=========================

Runs ``synth-ru4-1`` and ``synth-ru5-1``. Both synthesized the full RTL at
the WC corner with ``make synth`` (hierarchical Yosys with slang, ABC speed
script at 1000 ps, LVT RVT SLVT, no adder map). The ROUND_UNITS = 5 run read
a copy of the package with the parameter changed, kept in the build folder.
Cells and area below are standard cells without macros and taps, read from
``1_synth.odb``. Every DFFHQN becomes an SDFH after the floorplan, so the
outline counts each one at the SDFH's area (0.0729 um2 more per flop).

.. list-table:: Cells and area by unit
   :header-rows: 1

   * - unit
     - cells, 4 units
     - um2, 4 units
     - cells, 5 units
     - um2, 5 units
   * - AES ring (u_ring)
     - 44,375
     - 4,955.1
     - 55,219
     - 6,156.9
   * - GHASH (u_ghash)
     - 21,312
     - 3,045.9
     - 21,312
     - 3,045.9
   * - cipher (u_cipher)
     - 15,026
     - 1,907.6
     - 14,920
     - 1,898.0
   * - key slots (u_keyslot)
     - 9,147
     - 1,098.0
     - 9,147
     - 1,098.0
   * - framer (u_framer)
     - 4,764
     - 576.2
     - 4,764
     - 576.2
   * - key expander (u_keyexp)
     - 4,562
     - 499.7
     - 4,631
     - 507.6
   * - hold-off (u_holdoff)
     - 3,292
     - 404.4
     - 3,292
     - 404.4
   * - ring node (u_ring_node)
     - 2,288
     - 287.4
     - 2,271
     - 288.9
   * - other
     - 1,882
     - 241.0
     - 1,883
     - 241.3
   * - total
     - 106,648
     - 13,015.3
     - 117,439
     - 14,217.2

.. list-table:: Totals
   :header-rows: 1

   * - figure
     - 4 units
     - 5 units
   * - flip-flops
     - 8,276
     - 8,583
   * - buffers from ABC
     - 12,460
     - 13,685
   * - SLVT share of cells
     - 39.6%
     - 40.1%
   * - macros (um2)
     - 8,105.9
     - 9,510.4
   * - scan growth (um2)
     - 603.0
     - 625.4
   * - core at 54% (um2)
     - 40,226
     - 45,098

Outline
-------

The floorplan hook (``flow/hooks/outline.tcl``) divides cells, scan growth
and macros by 0.54 and picks the smallest 3:2 die whose height is an even
number of 0.27 um rows beyond 2.16 um margins on each side.

.. list-table::
   :header-rows: 1

   * - ROUND_UNITS
     - die (um)
     - core (um)
     - core area (um2)
     - utilization
   * - 4
     - 251.100 x 167.400
     - 246.780 x 163.080
     - 40,245
     - 54.0%
   * - 5
     - 265.680 x 177.120
     - 261.360 x 172.800
     - 45,163
     - 53.9%

The two runs read the RTL about 25 minutes apart while it was still being
written, so small differences outside the ring (the cipher's 106 cells) may
come from that rather than from the parameter. The ROUND_UNITS = 4 outline
is the one built. The ROUND_UNITS = 5 figures
come from the same rule applied by hand to its synthesis and were not
placed.

Findings
--------

The design is about twice the planned 50,000 cells and 35% over the top of
the planned 5,000 to 9,500 um2 of standard cells. GHASH alone takes 3,046
um2, and the cipher's keystream and payload stores in flops take 1,908
um2. A fifth round unit adds 10,844 cells and 1,202 um2 of ring logic and a
tenth macro, about 5,000 um2 of core in all.

SLVT stands at 39.6% of cells after synthesis, over the 35% target, before
any repair has swapped a cell. The ABC speed script picks SLVT freely at
1000 ps. This is open.
