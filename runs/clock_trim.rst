Clock trim of the routed block
==============================

The frozen block built from main's RTL (``finish-cut-3``) passed the whole
sign-off with the release bars (``se13``) and every own check but the clock
check: the clk skew at SS read 83.0 ps in func and shift mode against the
80 ps limit (``own-cut3``). Run ``finish-trim-1`` builds the same block again
with a trim stage between the detailed route and the finish stage, and
``se14`` and ``own-trim1`` judge it.

Cause
-----

``own-cut3`` read the clk sinks from 241.3 ps to 324.3 ps at SS (late
arrivals with the SDC's 5% derate, sign-off parasitics, SRAM clock pins
included). The two latest sinks are the clock pins of u_keyslot's counter
banks 0 and 1 (324.3 ps and 322.9 ps). The tree stage clocks them late on
purpose: ``flow/hooks/post_cts.tcl`` gives an SRAM whose inputs have under
50 ps of setup slack and whose outputs have over 150 ps a BUFx4 in place of
its BUFx12, about 18 ps later, because their ``ce_in`` path from the framer
kept only +3.8 ps at global route with the SRAM clock on time
(runs/clock_tree_balance.rst, ``cts-tree-11``). Every other sink lay within
78.0 ps of the earliest, a round-key flop of u_ring's unit 3 at 241.3 ps,
and the sinks more than 72 ps before the latest hung on 151 leaf buffers of
the cipher branch and 11 of the ring branch.

The latest sinks are late on purpose, and every tree buffer is SLVT already,
so the late side could only be made earlier with larger cells, which need a
new placement and new routing. The early side can be made later in place: an
ASAP7 cell and its LVT and RVT twins have the same footprint and pins (the
LEF views of BUFx8 in SLVT and LVT differ only in their names and the Vt
layers of the obstruction), so a leaf buffer taken from SLVT to LVT adds 4.6
to 7.5 ps to its sinks, and from LVT to RVT another 8.3 to 10.4 ps, with no
wire changed and only a new GDS to write.

Fix
---

``flow/hooks/clock_trim.tcl`` runs as the stage ``trim`` of
``flow/flow.mk``, between ``route`` and ``finish``. Its first session reads
the router's database (5_3_fillcell.odb), both corners' Liberty, the
functional SDC with scan_en free and the parasitics that OpenRCX extracts
with the platform's rules, as the flow's final report does. It then takes
every leaf buffer that drives a clk sink more than 72 ps before the latest
sink from SLVT to LVT, and in later rounds to RVT, in up to four rounds. A
swap is taken back where it leaves under 5 ps of hold slack at its sinks'
inputs, under 25 ps of setup slack at their outputs, a sink after the latest
one, or the round path's or GHASH loop's setup slack under both 58 ps and its
value before the trim. The chosen swaps are written to 5_trim_swaps.tcl, and
a second session applies them to the router's database and writes
5_route.odb, which the finish stage reads, so that no extraction is stored
in it. The apply session was given a list with a wrong master and one with an
unparsed line, and refused both with exit 1.

Its log (build/flow/logs/clock_trim.log) of ``finish-trim-1``::

   trim: 7784 clk sinks, 241.3 to 324.3 ps at SS, skew 83.0 ps, reserve 58.7 ps
   trim: clkbuf_leaf_17_clk_ring BUFx8_ASAP7_75t_SL to BUFx8_ASAP7_75t_L, sinks 241.3-241.6 to 247.4-247.6 ps, hold 17.1, setup 169.4 ps
   trim: clkbuf_leaf_17_clk_ring BUFx8_ASAP7_75t_L to BUFx8_ASAP7_75t_R, sinks 247.4-247.6 to 257.7-257.9 ps, hold 17.0, setup 157.8 ps
   trim: 202 swaps, 0 refused; clk sinks 252.3 to 324.3 ps at SS, skew 72.0 ps, earliest u_cipher/keystream_memory[2][102]$_DFFE_PP_/CLK
   trim: reserve 58.8 ps
   trim: 202 swaps applied

The stage's start figures equal ``own-cut3``'s, so the extraction it uses
reads the tree as sign-off's parasitics do. It took 162 leaf buffers to LVT
(151 of the cipher branch, 11 of the ring branch) and 40 of them on to RVT
(55 BUFx4 and 107 BUFx8 in all), in 8 minutes on 8 threads. The lowest
hold slack that a kept swap left at its sinks' inputs was 10.9 ps, the
lowest setup slack at their outputs 81.6 ps.

The session's closing ``report_worst_slack -max`` printed -760.90 ps after
the swaps. A fresh session on the trimmed database with the same libraries,
SDC and extraction read +27.99 ps (tl_ready), every path group met and a
total negative slack of 0; why the trim session's own figure differs was not
found, and no figure of this record is taken from it.

Results
-------

``se14``, the whole sign-off of ``finish-trim-1`` with the release bars,
failed on one check: the rtl compare's read of the RTL was killed by the
kernel for want of memory, on a machine that had 32 GB of swap in place of
56 GB, beside two short timing sessions of this record. Every other check
passed, the record check 22 of 22. ``se15`` repeated it with 56 GB of swap
and nothing but the last 35 minutes of ``own-trim1`` beside it: SIGNOFF
PASS, 30 passed, rtl 7 of 7, with every figure that se14 read the same.

``own-trim1``, ``make -k own-checks hold-count`` on ``finish-trim-1``'s
6_final.odb with se14's parasitics (SS.spef, FF.spef), 51 minutes, beside
the last 7 minutes of ``se14`` and the first 35 of ``se15``:

.. list-table::
   :header-rows: 1

   * - check
     - ``own-cut3`` (finish-cut-3)
     - ``own-trim1`` (finish-trim-1)
   * - four-state reset check
     - 11 passed
     - 11 passed
   * - SLVT share (at most 35%)
     - 13.4%
     - 13.3%
   * - scan shift
     - 8 chains, 8,250 flops, 9 passed
     - 8 chains, 8,250 flops, 9 passed
   * - clk insertion at SS, FF (at most 350 ps, build target 320 ps)
     - 324.3 ps, 214.6 ps
     - 324.3 ps (target missed), 214.6 ps
   * - clk skew at SS, FF (at most 80 ps, build target 60 ps)
     - **83.0 ps, FAIL**; 55.1 ps
     - 72.0 ps (target missed), 52.0 ps, PASS
   * - clk skew at SS without derates
     - 79.1 ps
     - 68.6 ps
   * - round path and GHASH loop reserve (at least 55 ps)
     - +58.7 ps and +194.2 ps
     - +58.8 ps and +188.8 ps
   * - outline, macros, pins, scan flops
     - 0 failures
     - 0 failures
   * - standard-cell idle power (at most 15% of the workload)
     - 12.18% (6.434 of 52.832 mW)
     - 12.21% (6.428 of 52.640 mW), gate-level tx_busy_pct 100.00
   * - hold buffers serving SI pins (at most 1,000)
     - 11 of 1,007
     - 11 of 1,007

The clock check read the same figures in func and shift mode. At SS the
latest sink is still the clock pin of u_keyslot's counter bank 0
(324.3 ps); the earliest is now
``u_cipher/keystream_memory[2][102]$_DFFE_PP_/CLK`` at 252.3 ps, as the
trim stage's log gave it. Sign-off's own skew figure, which it reads
between launching and capturing registers, fell from 63.1 ps (se13) to
53.8 ps (se14); its clock port skew stayed within 50 ps at every corner.
Against se13, se14 read the same setup slack at every corner (+28.0 ps SS),
hold +5.9 ps at FF in place of +5.6 ps, and 92.27 mW in place of 92.46 mW.
