Scan shift check
================

``scripts/scan_shift.sh ODB`` flushes every scan chain of a placed or routed
database in gate-level simulation. It is run as ``make scan-shift ODB=...``
and exits non-zero on any failure, including a missing tool or file. Its
files are written to ``build/scan_shift`` unless ``SCAN_BUILD`` names
another folder.

Method
------

OpenROAD writes the netlist of the database (``write_verilog``, cells without
signal pins removed) and traces each chain back from ``scan_out[k]``. The
trace passes the AND2 gate whose other input comes from ``scan_mode``, then
follows SI from flop to flop through buffers and inverters until it reaches
a port. A chain is intact when it ends at ``scan_in[k]`` and no flop is met
twice. The trace gives the chain length and its inversion parity (one
inversion for every SDFH, since SDFH has only QN, and one for every
inverter). Every SDFH in the block must lie on exactly one traced chain.

The cell models come from the SS Liberty files of the three Vt flavours
through Yosys ``read_liberty``. The ICG cells are described by a statetable
that Yosys skips, so the script writes their model itself (a latch on
``ENA | SE`` open while CLK is low, and an AND with CLK). The fakerams use
the models in ``rtl/macros``. Verilator builds the netlist, the cell models
and a generated testbench with 3 jobs.

The testbench holds ``scan_mode`` and ``scan_en`` at 1 and runs clk and
ring_clk in phase at the shift period of ``flow/ide_tx_shift.sdc`` (10 ns).
Each ``scan_in[k]`` gets a random sequence of its own, 256 cycles longer
than the longest chain. ``scan_out`` is sampled half a period before each
rising edge. A chain passes when its output from cycle L onwards equals the
input delayed by exactly L cycles (L is the traced length), inverted when
the parity is odd. For a failing chain the script searches every other
delay and both polarities and reports the first that matches.

Results
-------

Run ``scan-shift-cts`` was made on a copy of ``4_cts.odb`` (8,258 scan
flops), after the timing repair that follows the tree. Every chain passed::

   PASS chain 0: scan_in[0] to scan_out[0], 1112 flops, 528 buffers, non-inverting, pattern out after 1112 cycles
   PASS chain 6: scan_in[6] to scan_out[6], 1109 flops, 903 buffers, inverting, pattern out after 1109 cycles
   PASS chain 7: scan_in[7] to scan_out[7], 477 flops, 388 buffers, inverting, pattern out after 477 cycles
   PASS all 8258 scan flops on the traced chains
   9 passed, 0 failed

Chains 1 to 5 read like chain 0, with 979 to 1,157 buffers each. The shift
paths carry 7,232 buffers in all, added by the timing repair after the
tree, against 0 to 5 a chain in ``3_place.odb``. The run
took 4 min 25 s, of which the Verilator build was about 4 min and the
simulation of 1,368 cycles 0.1 s. Run ``scan-shift-place`` on a copy of
``3_place.odb`` also passed on all eight chains.

Run ``scan-shift-broken-si`` used a copy of ``3_place.odb`` in which the SI
pin of the 600th flop before ``scan_out[3]``
(``u_ctrgen.desc_memory[0][24]$_DFFE_PP_``) was disconnected from net
``_0092_`` and connected to its own D net ``_0493_`` with odb, then written
with ``write_db``. The check failed on that chain only::

   FAIL chain 3: broken 600 flops before scan_out[3], net _0493_ is driven by _2755_ (AO21x1_ASAP7_75t_R), pattern not seen at any delay
   FAIL 512 of 8258 scan flops on no traced chain
   7 passed, 2 failed

The 512 flops are those of chain 3 ahead of the break.

.. list-table::
   :header-rows: 1

   * - run
     - database
     - chains passed
     - flops on traced chains
     - exit status
   * - scan-shift-cts
     - ``4_cts.odb``
     - 8 of 8
     - 8,258 of 8,258
     - 0
   * - scan-shift-place
     - ``3_place.odb``
     - 8 of 8
     - 8,258 of 8,258
     - 0
   * - scan-shift-broken-si
     - ``3_place.odb``, one SI pin of chain 3 on a functional net
     - 7 of 8
     - 7,746 of 8,258
     - 1

Not covered
-----------

The simulation has no delays, so hold on the shift paths is left to static
timing in shift mode. Because both clocks run in phase, a chain that mixed
clk and ring_clk flops would still pass here. The stitching hook refuses
such a chain, and the check does not repeat that rule. Capture is not
simulated. The four DFFASRHQN flops are not scan flops and lie on no chain.
No routed database existed yet.
