kind = "block"
kit = "asap7"
cells = 100000

[limits]
ir_drop_pct = 3

[routing]
top_layer = "M7"

[power]
macro_mw = { fakeram_256x128 = 3.0, fakeram_256x64 = 1.5, fakeram7_128x64 = 1.5 }

[timing]
max_delay_ns = 1.0

[[timing.clock]]
name = ["clk"]
modes = ["func"]
period_ns = 1.0
uncertainty_ns = [0.008, 0.030]

[[timing.clock]]
name = ["ring_clk"]
modes = ["func"]
period_ns = 8.0
uncertainty_ns = [0.008, 0.240]

[[timing.clock]]
name = ["clk"]
modes = ["shift"]
period_ns = 10.0
uncertainty_ns = [0.008, 0.030]

[[timing.clock]]
name = ["ring_clk"]
modes = ["shift"]
period_ns = 10.0
uncertainty_ns = [0.008, 0.240]

[[timing.port]]
name = ["tl_*"]
modes = ["func"]
input_ns = [0.0, 0.450]
output_ns = [0.0, 0.450]
driver = "BUFx4_ASAP7_75t_R"
load_ff = 10

[[timing.port]]
name = ["dl_*"]
modes = ["func"]
input_ns = [0.0, 0.400]
output_ns = [0.0, 0.400]
driver = "BUFx4_ASAP7_75t_R"
load_ff = 10

[[timing.port]]
name = ["ring_*"]
modes = ["func", "shift"]
input_ns = [0.0, 4.0]
output_ns = [0.0, 4.0]
driver = "BUFx4_ASAP7_75t_R"
load_ff = 10

[[timing.port]]
name = ["scan_*"]
modes = ["shift"]
input_ns = [0.0, 4.0]
output_ns = [0.0, 4.0]
driver = "BUFx4_ASAP7_75t_R"
load_ff = 10

[[timing.port]]
name = ["*"]
modes = ["shift"]
input_ns = [0.0, 4.0]
output_ns = [0.0, 4.0]
driver = "BUFx4_ASAP7_75t_R"
load_ff = 10

[[timing.port]]
name = ["*"]
modes = ["func"]
driver = "BUFx4_ASAP7_75t_R"
load_ff = 10

[[goal]]
figure = "bench_tx_busy_pct"
min = 99.5

[[goal]]
figure = "bench_first_ciphertext_cycles"
max = 36

# outline frozen with the RTL: die 243.810 x 162.540 um (3:2, 54% starting utilization)
[[goal]]
figure = "die_area_um2"
min = 39628
max = 39629

[[goal]]
figure = "die_width_um"
min = 243.80
max = 243.82

[[goal]]
figure = "die_height_um"
min = 162.53
max = 162.55
