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
