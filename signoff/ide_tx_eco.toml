include = ["signoff/ide_tx.limits.toml", "signoff/ide_tx.power.toml"]
design = "design.json"
# About 110,000 cells, so every tool gets six times its time-out. In a whole
# run the rtl compare's read of the RTL (20 to 26 GB) meets the mutants' two
# proof models (about 15 GB each) on a 47 GB machine: the compare took 24
# minutes alone, but its read ran past 45 minutes (patience 3) and 60
# minutes (patience 4) in whole runs with other jobs beside them.
patience = 6

# -D database=base times the frozen block on the updated kit
[vars]
database = "eco"

# The ECO changes cells, not function, so equivalence and the RTL compare
# run against the frozen synthesized netlist as for the signed-off block.
[files]
synth = "build/flow/results/asap7/ide_tx/base/1_2_yosys.v"
odb = "build/flow/results/asap7/ide_tx/$database/6_final.odb"
gds = "build/flow/results/asap7/ide_tx/$database/6_final.gds"

# corners
# The kit update raises wire capacitance by 10% on M1 to M3 and by 6% on M4
# to M7. The rules are derived by make kit-update and serve every corner,
# as the kit's single set did.
[[corner]]
name = "SS"
rcx = "build/eco/kit/rcx_patterns_updated.rules"

[[corner]]
name = "TT"
rcx = "build/eco/kit/rcx_patterns_updated.rules"

[[corner]]
name = "FF"
rcx = "build/eco/kit/rcx_patterns_updated.rules"

[frozen]
start = "build/flow/results/asap7/ide_tx/base/6_final.odb"
keep = ["ports", "pins", "pin_order", "outline"]
reason = "the kit update is taken by ECO on the signed-off block, whose ports, pins and outline are fixed at the chip level"

[[mode]]
name = "func"
sdc = ["flow/ide_tx_func.sdc"]

[[mode]]
name = "shift"
sdc = ["flow/ide_tx_shift.sdc"]

# sustained posted writes, between the first and the last TLP's end
[power]
workload = "test=workload"
from_ns = "workload_start_ns"
to_ns = "workload_end_ns"

# rst_n is asserted synchronously to clk by the reset controller, at most
# 300 ps after the mean clock arrival at the block's registers, so that
# tl_ready can fall with it within its budget
[[timing.port]]
name = ["rst_n"]
modes = ["func"]
input_ns = [0.0, 0.300]

[[macro]]
name = "fakeram_256x128"
model = ["rtl/macros/fakeram_256x128.sv"]

[[macro]]
name = "fakeram_256x64"
model = ["rtl/macros/fakeram_256x64.sv"]

[[macro]]
name = "fakeram7_128x64"
model = ["rtl/macros/fakeram7_128x64.sv"]

# resets
[[crossing]]
scheme = "reset"
modes = ["func"]
from = ["ring_rst_n"]
reason = "ring_rst_n is asserted asynchronously and released through the reset synchronizer of ring_clk"

[[crossing]]
scheme = "synchroniser"
modes = ["func"]
from = ["u_core_reset.chain*"]
to = ["u_ring_cdc.u_core_reset_copy.chain*"]
reason = "the core reset is carried into the ring_clk domain through a two-flop synchronizer"

[[crossing]]
scheme = "synchroniser"
modes = ["func"]
from = ["u_ring_reset.chain*"]
to = ["u_ring_cdc.u_ring_reset_copy.chain*"]
reason = "the ring reset is carried into the clk domain through a two-flop synchronizer"

# command handshake
[[crossing]]
scheme = "synchroniser"
from = ["u_ring_cdc.request_toggle*"]
stages = 3
gated_by = ["u_core_reset.chain*"]
reason = "request toggle from ring_clk to clk, cleared by rst_n alone"

[[crossing]]
scheme = "synchroniser"
from = ["u_ring_cdc.acknowledge_toggle*"]
stages = 3
gated_by = ["u_ring_cdc.u_core_reset_copy.chain*", "u_ring_reset.chain*"]
reason = "acknowledge toggle from clk to ring_clk, cleared by either reset"

[[crossing]]
scheme = "qualified"
from = ["u_ring_node/*"]
reason = "command, key, IV and counter staging registers are held stable from the request toggle until the acknowledge"

[[crossing]]
scheme = "qualified"
from = ["u_ring_cdc.ring_result*"]
reason = "result and result data are written with the acknowledge toggle and held until the next command"

[[inserted]]
hold = { scan_en = 0, scan_mode = 0 }
ports = ["scan_in*", "scan_out*"]
stage = "layout"
reason = "scan flops are swapped in after the floorplan and the chains are stitched after global placement"

# own checks seen to fail
[[fault]]
patch = "tests/faults/xcheck_dl_valid_reset.patch"
command = "bash scripts/xcheck_reset.sh"
says = "FAIL dl_valid known after reset"
