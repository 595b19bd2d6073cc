set_units -time ps -capacitance fF

# clocks
create_clock -name clk -period 10000 [get_ports clk]
set_clock_uncertainty -setup 30 [get_clocks clk]
set_clock_uncertainty -hold 8 [get_clocks clk]

create_clock -name ring_clk -period 10000 [get_ports ring_clk]
set_clock_uncertainty -setup 240 [get_clocks ring_clk]
set_clock_uncertainty -hold 8 [get_clocks ring_clk]

# test mode
# scan_mode bypasses the reset synchronizers during shift
set_case_analysis 1 [get_ports scan_mode]
# scan_en selects SI at every flop and opens every clock gate
set_case_analysis 1 [get_ports scan_en]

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

# clk ports
set outside [at_mean_arrival clk]
set clk_inputs [get_ports {tl_valid tl_sop tl_eop tl_data[*] tl_stream[*] dl_ready scan_in[0] scan_in[1] scan_in[2] scan_in[3] scan_in[4] scan_in[5] scan_in[6]}]
set clk_outputs [get_ports {tl_ready dl_valid dl_sop dl_eop dl_data[*] scan_out[0] scan_out[1] scan_out[2] scan_out[3] scan_out[4] scan_out[5] scan_out[6]}]
set_input_delay {*}$outside -max 4000 $clk_inputs
set_input_delay {*}$outside -min 0 $clk_inputs
set_output_delay {*}$outside -max 4000 $clk_outputs
set_output_delay {*}$outside -min 0 $clk_outputs

# ring_clk ports
set ring_outside [at_mean_arrival ring_clk]
set ring_inputs [get_ports {ring_in_data[*] ring_in_frame scan_in[7]}]
set ring_outputs [get_ports {ring_out_data[*] ring_out_frame scan_out[7]}]
set_input_delay {*}$ring_outside -max 4000 $ring_inputs
set_input_delay {*}$ring_outside -min 0 $ring_inputs
set_output_delay {*}$ring_outside -max 4000 $ring_outputs
set_output_delay {*}$ring_outside -min 0 $ring_outputs

# The core reset is held inactive while the chains shift, because scan_mode
# bypasses its synchronizer and a reset would clear the flops being shifted.
set_case_analysis 1 [get_ports rst_n]

# The ring reset is held inactive while the chains shift. With scan_mode
# bypassing its synchronizer it would otherwise reach ring_out_frame
# combinationally, a path that shift never uses.
set_case_analysis 1 [get_ports ring_rst_n]

# clock crossings
# clk and ring_clk stay asynchronous in shift. Chain 7 alone runs on
# ring_clk, so the functional crossings are bounded for skew only and have
# no hold check.
set_max_delay 1000 -ignore_clock_latency -from [get_clocks clk] -to [get_clocks ring_clk]
set_max_delay 1000 -ignore_clock_latency -from [get_clocks ring_clk] -to [get_clocks clk]
set_false_path -hold -from [get_clocks clk] -to [get_clocks ring_clk]
set_false_path -hold -from [get_clocks ring_clk] -to [get_clocks clk]
