Reset X-check and SLVT share
============================

Four-state reset simulation
---------------------------

scripts/xcheck_reset.sh runs the bench tests/xcheck/ide_tx_xcheck_tb.sv in Icarus Verilog 13.0. Icarus cannot elaborate the SystemVerilog sources (enum assignments from a conditional, a variable index inside a function argument), so Yosys 0.69 with read_slang writes them out as one plain Verilog module first. Only proc and bwmuxmap run, and every register and memory, the macro models included, starts as X. The clock gate cell is the kit model asap7sc7p5t_SEQ_RVT_TT_220101.v, read whole. Icarus ignores its timing checks and connects the delayed signals to the pins, and its latch UDP passes X.

Note that the written-out netlist turns every if and case into a multiplexer, so an X on a select spreads where RTL semantics would take one branch. The check is therefore pessimistic, which is the safe side for reset X.

The bench runs clk at 1.0 ns and ring_clk at 8.0 ns. rst_n is held low for 40 clk edges and ring_rst_n for 4 ring_clk edges, both from time zero. The inputs are constant (tl_valid low, dl_ready high, ring_in_frame low, scan_en and scan_mode low). Outputs are sampled 0.1 ns before each rising edge of their clock, for 1000 clk cycles after rst_n ends.

.. list-table:: Checks
   :header-rows: 1

   * - check
     - window
   * - tl_ready low
     - every clk sample in rst_n, the first included
   * - dl_valid low
     - clk samples in rst_n from its second cycle
   * - ring_out_frame low
     - every ring_clk sample in ring_rst_n, the first included
   * - tl_ready, dl_valid, dl_sop, dl_eop, scan_out known
     - 1000 clk samples after rst_n
   * - dl_data known while dl_valid is high
     - 1000 clk samples after rst_n
   * - ring_out_frame, ring_out_data known
     - ring_clk samples after ring_rst_n (126)

The current RTL fails one check::

   FAIL dl_sop known after reset: 1000 of 1000 samples, first at 40.4 ns
   10 passed, 1 failed

In ide_egress, dl_sop is loaded from egress_first whenever the egress state is ST_WORDS and dl_valid is low. egress_first is read from the egress FIFO memory of ide_cipher, which holds X until its first write, so dl_sop stays unknown until the first TLP. Loading dl_sop with egress_first && egress_valid removes the X without changing any accepted beat. A copy of the RTL with that change passes all 11 checks. The RTL itself was not changed.

.. list-table:: Runs
   :header-rows: 1

   * - RTL
     - result
     - failing checks
   * - rtl
     - 10 passed, 1 failed
     - dl_sop known
   * - rtl with tests/faults/xcheck_dl_valid_reset.patch
     - 9 passed, 2 failed
     - dl_valid known (997 of 1000, first at 43.4 ns), dl_sop known
   * - rtl without the reset gating of tl_ready and ring_out_frame
     - 8 passed, 3 failed
     - tl_ready low (1 of 40, at 0.4 ns), ring_out_frame low (1 of 4, at 3.6 ns), dl_sop known
   * - rtl with dl_sop loaded as egress_first && egress_valid
     - 11 passed, 0 failed
     -

The fault patch removes the reset of egress_count in ide_cipher, so egress_valid and then dl_valid are X after reset. The script takes the RTL folder as its argument, and the broken copy was made and run like this::

   mkdir -p build/checks/broken && cp -r rtl build/checks/broken/rtl
   patch -p1 -d build/checks/broken < tests/faults/xcheck_dl_valid_reset.patch
   bash scripts/xcheck_reset.sh build/checks/broken/rtl

The script also fails with 1 failed when yosys, iverilog or the kit files are missing, or the RTL folder does not exist. The run takes about 5 s.

SLVT share
----------

scripts/check_vt.tcl counts the standard cells of a database by the ASAP7 suffix (_L, _R, _SL) and fails when SLVT is above 35% of them. Macros, tap, fill and decap cells are not counted, and a standard cell of no known flavour fails the check. The database is given with openroad -db or in ODB, and VT_LIMIT overrides the limit::

   ODB=build/flow/results/asap7/ide_tx/base/3_2_place_iop.odb \
     openroad -no_init -no_splash -exit scripts/check_vt.tcl

The newest database of the flow at the time was 3_2_place_iop.odb. Its cells are not placed yet, so the counts are those of synthesis before any resizing::

   flavour     cells    share
   LVT         22513    21.0%
   RVT         42615    39.7%
   SLVT        42247    39.3%
   total      107375
   excluded     5169
   FAIL SLVT share 39.3% is above 35.0%
   0 passed, 1 failed

The 5169 excluded cells are TAPCELL_ASAP7_75t_L. The largest groups of SLVT cells are buffers (10183), OA211 (4453) and AO21 (3944). Synthesis may use all three flavours (ASAP7_USE_VT in flow/stages/synth.mk), and the share must come down in synthesis or in repair before sign-off.

.. list-table:: Runs
   :header-rows: 1

   * - database
     - SLVT share
     - result
   * - 3_2_place_iop.odb
     - 39.3%
     - fail
   * - copy with every standard cell swapped to its _SL twin
     - 100.0%
     - fail
   * - copy with every standard cell swapped to its _R twin
     - 0.0%
     - pass
   * - 3_2_place_iop.odb with VT_LIMIT=40
     - 39.3%
     - pass

The copies were written to build/checks with dbInst swapMaster. The branch for a cell of unknown flavour was not exercised, and no placed and resized database (3_3_place_gp.odb or later) was checked.
