Placement with SLVT recovery
============================

Run ``place-ru4-4`` took the RTL with the GHASH loop, the pipelined count
update and the gated ``ring_out_frame`` through ``make place`` on 8 threads
(Yosys 9 min, floorplan 1 min 30 s, global placement 1 min 20 s, resizing
and detailed placement 2 min 45 s, timing repair 2 min 30 s). The outline
came out as before, a 243.810 x 162.540 um die at 53.7% utilization. The
``place`` target now ends with the ORFS timing repair after placement
(``3_6_place_repair_timing``), and its database becomes ``3_place.odb``, so
the clock tree starts from the repaired netlist.

SLVT share
----------

The synthesized netlist was 40.1% SLVT (39,573 of 98,611 cells), and
``scripts/check_vt.tcl`` failed on it::

   SLVT        39573    40.1%
   FAIL SLVT share 40.1% is above 35.0%

ABC maps for delay and area only. An SLVT cell has the same footprint as
its LVT twin and is faster, so nothing in the mapping favours LVT. Most of
the SLVT cells it picks (buffers, AO21 and OA211 above all) have no need of
the speed. On the repaired database of
run ``place-ru4-3``, 32,271 of 39,390 SLVT cells had at least 200 ps of
setup slack.

The fix keeps synthesis as it is and moves cells back by slack.
``flow/hooks/vt_recover.tcl`` runs ahead of the timing repair after
placement (``PRE_REPAIR_TIMING_POST_PLACE_TCL``) and again after the clock
tree. It swaps every SLVT cell whose worst slack at SS is at least 250 ps to
its LVT twin, and the repair that follows may swap any cell back. The
figure comes from the SS libraries. At the middle of the delay tables an
LVT cell is at most 1.28 times as slow as its SLVT twin (medians 1.18 for
buffers and inverters, 1.22 for the rest), so a path of 970 ps with slack S
grows by at most 0.28 (970 - S), which stays below S for S of 212 ps and
more. The margin above that covers the slower edges into the next stage.
All slacks are read before the first swap, since each swap would make the
next query update the timing graph (the first version took 602 s on one
database, the present one 52 s with its parasitics estimate).

The hook and the repair logged::

   vt: 25327 cells from SLVT to LVT
       final |   3 |  239 |  14 |  4 |  1 |  +0.0% | -3147.023 | -3147.0 | -3147.0 |  1 | ring_out_frame
   [INFO RSZ-0051] Resized 239 instances: 111 up, 0 up match, 0 down, 128 VT

Timing at SS
------------

Timing was read as in ``place_ru4.rst``: SS, placement parasitics, ideal
clocks and the functional SDC with scan held off by case analysis. Hold is
the worse of SS and FF.

.. list-table::
   :header-rows: 1

   * - figure
     - detailed placement
     - SLVT recovery and repair
   * - WNS (ps)
     - -33.9
     - -0.3
   * - TNS (ps)
     - -684.9
     - -0.3
   * - worst round-unit path (ps)
     - +51.4
     - +50.2
   * - worst GHASH path (ps)
     - +258.0
     - +188.6
   * - ``rst_n`` to ``tl_ready`` (ps)
     - +73.5
     - +103.7
   * - worst hold (ps)
     - +6.2
     - +12.1
   * - SLVT share of cells
     - 39.5%
     - 14.3%
   * - cells
     - 100,231
     - 100,247
   * - cell area (um2)
     - 12,446.5
     - 12,451.3
   * - utilization with taps and macros
     - 54.6%
     - 54.6%

The 60 failing endpoints before repair were all key-slot endpoints. After
repair the worst path runs from ``u_ctrgen.token_count[1]`` to
``u_keyslot/g_bank[0].u_counter/u_macro/ce_in`` in 920.3 ps against 920 ps.
The worst round-unit path runs from
``u_ring/g_unit[3].g_middle.u_round/state[3]`` to
``u_ring/g_unit[0].g_inject.u_round/state[117]`` in 890.6 ps. The worst
GHASH path runs from ``u_ghash/first_of_tlp`` to ``u_ghash/partial[124]`` in
752.0 ps. ``rst_n`` now stands beside ``tl_ready``, and its path to the
port keeps 103.7 ps with the 300 ps input delay.

Layout
------

``runs/ide_tx_placed.png`` shows ``3_place.odb`` of this run, drawn by
``make layout-image``. The SRAMs are blue, the pin channels in front of
them are outlined in green, and the pins are red. Standard-cell area is
summed in tiles of 4.32 um and shaded light grey below 20% of the tile,
then darker grey to 60%, gold to 80%, orange to 100% and red above. Most
tiles stand at 40 to 60%, and the band below the north edge between the
clock pins and the hash-subkey SRAM reaches 60 to 80%.

Open points
-----------

The flow reads the SDC with ``scan_mode`` free, and there the reset bypass
joins ``ring_rst_n`` to ``ring_out_frame`` combinationally. The 1 ns bound
less the 4 ns ring output delay leaves a required time of -3,000 ps, so the
flow's repair reports ``ring_out_frame`` at -3,147 ps at every stage. The
same path fails in the shift SDC, where ``scan_mode`` is 1 (-3,148.6 ps at
SS on ``3_place.odb``). The functional mode does not see it. With
``scan_mode`` free, the bypass also exposes ``rst_n`` to the key-slot
counters (-356 ps before repair), which the repair then closed.
