Placement at 1.0 GHz
====================

Runs ``place-ru4-1`` (failed) and ``place-ru4-2``, on the ROUND_UNITS = 4
synthesis of run ``synth-ru4-1`` with the outline of that record, and
``place-ru4-3`` on the RTL as it stood two hours later.

Global placement stall
----------------------

In ``place-ru4-1`` timing-driven global placement stopped making progress in
its first virtual repair_design. After 15 minutes the log still read::

   [INFO GPL-0100] Timing-driven iteration 1/2, virtual: false.
   Iteration |   Area    | Resized | Buffers | Nets repaired | Remaining
           0 |     +0.0% |       0 |       0 |             0 |     95566

A stack taken with gdb was deep in ``sta::ReduceToPi::reducePiDfs``. At that
time the scan swap tied SE and SI of all 8,240 scan flops to the scan_en
net, so that net was suspected first. The swap now leaves SI open until the
chains are stitched after global placement, and scan_en drives the SE pins
through 258 leaf and 17 trunk buffers. The stall came back unchanged (95,635
nets remaining), so that net was not the cause. Global placement now runs
without timing-driven mode (``GPL_TIMING_DRIVEN = 0``), which took 106 s.
The same repair_design outside the placer, in the resize step, took 37 s.
The cause of the stall is not known.

Detailed placement failure
--------------------------

In ``place-ru4-2`` the first detailed placement failed::

   [INFO DPL-0034] Detailed placement failed on the following 98 instances:
   [INFO DPL-0035]  u_holdoff/g_queue\[1\].meta_iv_fixed\[9\]$_DFFE_PP_
   [ERROR DPL-0036] Detailed placement failed.

Global placement had left hold-off queue flops inside the 50% partial
blockages of the pin channels, and the detailed placer takes a partial
blockage as a hard one. The channel blockages are now also soft. For this
run they were made soft on ``3_4_place_resized.odb`` in place, and detailed
placement then passed. A stitching hook error (``lsort -stable`` is not Tcl
8.6) was fixed before global placement was run again.

Timing at SS
------------

Read from ``3_place.odb`` (after repair_design and detailed placement, before
any timing repair) at SS with placement parasitics, ideal clocks, scan flops
swapped and stitched, the clock gates in place, 5% OCV on cells and nets,
10% on the fakeram instances and 30 ps of setup uncertainty, with the
functional SDC (scan held off by case analysis).

.. list-table:: Failing endpoints by unit
   :header-rows: 1

   * - endpoint group
     - endpoints
     - worst slack (ps)
     - TNS (ps)
   * - key slots (u_keyslot)
     - 707
     - -329.2
     - -140,351.5
   * - GHASH (u_ghash)
     - 38
     - -73.6
     - -829.3
   * - tl_ready
     - 1
     - -209.5
     - -209.5
   * - counter blocks (u_ctrgen)
     - 2
     - -27.0
     - -46.0
   * - ring_out_frame
     - 1
     - -3,104.2
     - -3,104.2

Every round-unit endpoint passes. The worst round-unit path runs from
``u_ring/g_unit[3].g_middle.u_round/state[49]`` through S-box 9,
MixColumns and AddRoundKey to ``u_ring/g_unit[0].g_inject.u_round/state[69]``
in 881 ps, +57.9 ps of slack. The worst GHASH path runs from
``u_ghash/power[19]`` through an INVx1 with a fanout of 5 (209 ps) and the
reduction's AO/OA chain to ``u_ghash/sum[7]`` in 1,015 ps, -73.6 ps.

The key-slot paths decide the miss. The worst one starts at
``u_holdoff/g_queue[0].head_state[1]``, goes through the hold-off's
head-release decode (INV, OR3, INV and a buffer with a fanout of 11), the
framer's issue decision (AOI221 and NAND2, each with a fanout of 10, and
AO21) and into the key-slot manager's per-substream count update (AND3 with
a fanout of 7, NAND2, then the compare and increment of
``u_keyslot/g_count[45].parked[5]``). It has 17 levels and takes 1,271 ps.
Every count of the 48 key indexes is updated in the cycle in which the
hold-off head decides a release, so the 707 endpoints share this cone.
Timing repair did not finish on this database, so whether sizing alone
recovers 329 ps is not known. A register between the release and issue
decision and the count update would remove the path.

``tl_ready`` falls combinationally with ``rst_n``. Both ports carry the
450 ps tl_ budget, which leaves 70 ps inside the block for the input buffer,
the AND gate and the output buffer, and ``rst_n`` stands at the centre of the
north edge while ``tl_ready`` stands in the middle of the west edge. This
path took 279 ps.

``ring_out_frame`` falls combinationally with ``ring_rst_n``. The
asynchronous input is bounded by a 1 ns maximum delay, but the 4 ns output
delay of the ring budget is subtracted from that bound, so the path can
never pass (required time -3,000 ps). With the ring budgets alone it would
need 4 ns in, 4 ns out and 240 ps of uncertainty within 8 ns.

.. list-table:: Figures
   :header-rows: 1

   * - figure
     - global placement
     - detailed placement
   * - WNS clk (ps)
     - -333.8
     - -329.2
   * - worst round-unit path (ps)
     - -150.8
     - +57.9
   * - worst GHASH path (ps)
     - -115.2
     - -73.6
   * - TNS without ring_out_frame (ns)
     - -224.3
     - -141.4
   * - worst hold, ideal clocks (ps)
     - +39.8
     - +36.5
   * - cells
     - 107,466
     - 108,345
   * - cell area (um2)
     - 13,648
     - 13,829
   * - utilization with taps and macros
     - 54.4%
     - 54.9%
   * - SLVT share of cells
     - 39.3%
     - 39.0%

The placer's routing estimate ended at a congestion of 1.10 (``GPL-0056
Minimum observed routing congestion: 1.1029``, target not reached). A global
route of this database (M2 to M7, adjustment 0.25) still had overflow after
its first pass (``GRT-0101 Running extra iterations to remove overflow``)
and was stopped in its ninth of 50 extra iterations after about four
minutes, so no overflow figure is recorded. repair_timing after
placement was started and stopped after a few minutes without a result,
because it spent its first iterations on ``ring_out_frame``. The floorplan
check passed on this database (0 failures). Not run: clock tree, routing,
DRC and the fast corner.

Later RTL
---------

Run ``place-ru4-3`` took the RTL after the GHASH and key-slot changes
through ``make place`` (11 min 30 s from synthesis). Detailed placement
passed with the soft channel blockages from the floorplan hook, without any
patch. The outline followed the netlist to a 243.810 x 162.540 um die.

.. list-table:: Failing endpoints by unit, run place-ru4-3
   :header-rows: 1

   * - endpoint group
     - endpoints
     - worst slack (ps)
     - TNS (ps)
   * - key slots (u_keyslot)
     - 25
     - -285.1
     - -2,130.9
   * - tl_ready
     - 1
     - -200.1
     - -200.1
   * - AES ring, unit 0
     - 7
     - -50.2
     - -148.2

GHASH and ``ring_out_frame`` now pass. ``ring_out_frame`` is now gated by
the synchronized ring reset, which still falls at once through the
synchronizer's asynchronous clear. The worst GHASH path runs from
``u_ghash/first_of_tlp`` to ``u_ghash/partial[124]`` in 676 ps, +264.7 ps.
The worst round-unit path runs from
``u_ring/g_unit[3].g_middle.u_round/state[66]`` through S-box 7 to
``u_ring/g_unit[0].g_inject.u_round/state[35]`` in 985 ps, -50.2 ps. Its
SDFHx1 launch flop takes 160 ps to drive its QN load, which sizing in
timing repair would be expected to recover.

The worst key-slot path now ends on a counter bank's address pin. It starts
at ``u_ctrgen.token_count[1]``, passes the framer's lookup decision (nine
cells, ending in an INVx2 and a buffer with a fanout of 13) and four
key-slot cells into ``u_keyslot/g_bank[0].u_counter/u_macro/addr_in[2]``
in 1,205 ps against a 920 ps requirement (50 ps macro setup). The last
three cells (INVx1, AO21, AOI21) take 130 to 170 ps each at slews of 190 to
276 ps. The counter bank address is formed in the same cycle as the issue
decision.

Timing repair after placement (ORFS ``3_6_place_repair_timing``, both
corners, 91 s) was then run on this database. It resized 954 cells (475 of
them to a faster Vt), inserted 58 buffers and cloned 20 gates::

   final |  28 |  954 |  58 |  20 |  35 |  +0.1% |  -91.711 |  -91.7 |  -2158.7 |  364 | tl_ready

Read again at SS as above, only ``tl_ready`` still fails. The key-slot
address path, the round units and GHASH all pass, so none of them needs an
RTL change at this stage. The worst round-unit path (unit 3 to unit 0
through S-box 7) keeps +7.3 ps, well short of the 40 ps that the plan asks
of the round path at RTL freeze.

.. list-table:: Figures, run place-ru4-3
   :header-rows: 1

   * - figure
     - detailed placement
     - after timing repair
   * - WNS (ps)
     - -285.1
     - -93.6 (tl_ready)
   * - WNS of register paths (ps)
     - -285.1
     - +7.3
   * - worst round-unit path (ps)
     - -50.2
     - +7.3
   * - worst GHASH path (ps)
     - +264.7
     - +262.2
   * - TNS (ps)
     - -2,479.2
     - -93.6
   * - worst hold, ideal clocks (ps)
     - +40.1
     - +22.2
   * - cells
     - 100,145
     - 100,195
   * - cell area (um2)
     - 12,447
     - 12,470
   * - utilization with taps and macros
     - 54.6%
     - not read
   * - SLVT share of cells
     - 38.9%
     - 39.3%
