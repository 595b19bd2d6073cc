set_units -time ps -capacitance fF

# clocks
create_clock -name clk -period 1000 [get_ports clk]
set_clock_uncertainty -setup 30 [get_clocks clk]
set_clock_uncertainty -hold 8 [get_clocks clk]

create_clock -name ring_clk -period 8000 [get_ports ring_clk]
set_clock_uncertainty -setup 240 [get_clocks ring_clk]
set_clock_uncertainty -hold 8 [get_clocks ring_clk]

# test mode
# The flow leaves scan_en and scan_mode free (FLOW_SCAN_FREE) so that shift
# paths also get hold repair.
if {![info exists ::env(FLOW_SCAN_FREE)]} {
  # scan is held off in functional mode
  set_case_analysis 0 [get_ports scan_mode]
  # scan enable is low in functional mode
  set_case_analysis 0 [get_ports scan_en]
  # scan_in reaches only the SI pins of the chain heads, unused in functional mode
  set_case_analysis 0 [get_ports {scan_in[*]}]
}

# drivers and loads
set_driving_cell -lib_cell BUFx4_ASAP7_75t_R -pin Y [all_inputs]
set_load 10 [all_outputs]

# derates
set_timing_derate -early 0.95 -cell_delay
set_timing_derate -late 1.05 -cell_delay
set_timing_derate -early 0.95 -net_delay
set_timing_derate -late 1.05 -net_delay

# The fakeram views are typical only, so their delays get 10% either way.
foreach macro {fakeram_256x128 fakeram_256x64 fakeram7_128x64} {
  set_timing_derate -early 0.90 -cell_delay [get_lib_cells */$macro]
  set_timing_derate -late 1.10 -cell_delay [get_lib_cells */$macro]
}

source /opt/signoff/sdc.tcl
set outside [at_mean_arrival clk]

# transaction layer
set tl_inputs [get_ports {tl_valid tl_sop tl_eop tl_data[*] tl_stream[*]}]
set_input_delay {*}$outside -max 450 $tl_inputs
set_input_delay {*}$outside -min 0 $tl_inputs

# rst_n is asserted synchronously to clk from a register of the reset
# controller, at most 300 ps after the mean clock arrival at the block's
# registers, as every port budget here is counted, because tl_ready falls
# combinationally with it and must still meet the 450 ps tl_ready budget.
set_input_delay {*}$outside -max 300 [get_ports rst_n]
set_input_delay {*}$outside -min 0 [get_ports rst_n]
set_output_delay {*}$outside -max 450 [get_ports tl_ready]
set_output_delay {*}$outside -min 0 [get_ports tl_ready]

# data link layer
set dl_outputs [get_ports {dl_valid dl_sop dl_eop dl_data[*]}]
set_input_delay {*}$outside -max 400 [get_ports dl_ready]
set_input_delay {*}$outside -min 0 [get_ports dl_ready]
set_output_delay {*}$outside -max 400 $dl_outputs
set_output_delay {*}$outside -min 0 $dl_outputs

# register ring
set ring_outside [at_mean_arrival ring_clk]
set ring_inputs [get_ports {ring_in_data[*] ring_in_frame}]
set ring_outputs [get_ports {ring_out_data[*] ring_out_frame}]
set_input_delay {*}$ring_outside -max 4000 $ring_inputs
set_input_delay {*}$ring_outside -min 0 $ring_inputs
set_output_delay {*}$ring_outside -max 4000 $ring_outputs
set_output_delay {*}$ring_outside -min 0 $ring_outputs

# ring_rst_n is asynchronous and enters only its reset synchronizer, so it
# is bounded like a crossing and has no hold check. Its zero input delay on
# ring_clk only gives the bound a start, which OpenSTA needs at a port.
set_input_delay 0 -clock ring_clk [get_ports ring_rst_n]
set_max_delay 1000 -ignore_clock_latency -from [get_ports ring_rst_n]
set_false_path -hold -from [get_ports ring_rst_n]

# clock crossings
# clk and ring_clk are asynchronous. The ring_cdc toggles pass synchronizers
# and its data is held stable until acknowledged, so every path between the
# two clocks is bounded for skew only and has no hold check.
set_max_delay 1000 -ignore_clock_latency -from [get_clocks clk] -to [get_clocks ring_clk]
set_max_delay 1000 -ignore_clock_latency -from [get_clocks ring_clk] -to [get_clocks clk]
set_false_path -hold -from [get_clocks clk] -to [get_clocks ring_clk]
set_false_path -hold -from [get_clocks ring_clk] -to [get_clocks clk]

# scan ports in the flow
# With scan_en and scan_mode free, the flow also buffers the scan ports and
# repairs the shift paths from and to them for hold. They get the shift
# mode's hold budgets, and setup budgets of 40% of the functional period,
# which is tighter than shift needs.
if {[info exists ::env(FLOW_SCAN_FREE)]} {
  set scan_inputs [get_ports {scan_in[0] scan_in[1] scan_in[2] scan_in[3] scan_in[4] scan_in[5] scan_in[6]}]
  set scan_outputs [get_ports {scan_out[0] scan_out[1] scan_out[2] scan_out[3] scan_out[4] scan_out[5] scan_out[6]}]
  set_input_delay {*}$outside -max 400 $scan_inputs
  set_input_delay {*}$outside -min 0 $scan_inputs
  set_output_delay {*}$outside -max 400 $scan_outputs
  set_output_delay {*}$outside -min 0 $scan_outputs
  set_input_delay {*}$ring_outside -max 3200 [get_ports {scan_in[7]}]
  set_input_delay {*}$ring_outside -min 0 [get_ports {scan_in[7]}]
  set_output_delay {*}$ring_outside -max 3200 [get_ports {scan_out[7]}]
  set_output_delay {*}$ring_outside -min 0 [get_ports {scan_out[7]}]

  # With scan_mode free, ring_rst_n also reaches ring_out_frame through the
  # reset bypass, under the 1 ns bound of the asynchronous input. Each mode
  # of sign-off holds that path off by case analysis (scan_mode low in func,
  # ring_rst_n high in shift), so the flow does not time it.
  set_false_path -from [get_ports ring_rst_n] -to [get_ports ring_out_frame]
}
