# Repairs on the routed block: buffers at the scan ports, hold of the scan
# inputs, slew. Reads ECO_IN and writes ECO_OUT, so that a rerun starts
# again from the router's database.
set platform $::env(FLOW_HOME)/platforms/asap7
set library $platform/lib/NLDM

# libraries
define_corners slow fast
foreach corner {slow fast} tag {SS FF} {
  foreach vt {L R SL} {
    foreach name [list AO_${vt}VT_${tag}_nldm_211120.lib.gz INVBUF_${vt}VT_${tag}_nldm_220122.lib.gz \
        OA_${vt}VT_${tag}_nldm_211120.lib.gz SEQ_${vt}VT_${tag}_nldm_220123.lib \
        SIMPLE_${vt}VT_${tag}_nldm_211120.lib.gz] {
      read_liberty -corner $corner $library/asap7sc7p5t_$name
    }
  }
  foreach macro {fakeram_256x128 fakeram_256x64 fakeram7_128x64} {
    read_liberty -corner $corner $library/$macro.lib
  }
}
set_thread_count $::env(ECO_THREADS)
read_db $::env(ECO_IN)
set block [ord::get_db_block]
set dbu [$block getDbUnitsPerMicron]
source $platform/setRC.tcl

# constraints
# Scan ports are left free as in the flow, and the scan inputs get the shift
# mode's hold budget, which the functional SDC does not carry.
set ::env(FLOW_SCAN_FREE) 1
set ::clock_tree_built 1
read_sdc $::env(FUNC_SDC)
set_propagated_clock [all_clocks]
set_input_delay {*}[at_mean_arrival clk] -min 0 [get_ports {scan_in[0] scan_in[1] scan_in[2] scan_in[3] scan_in[4] scan_in[5] scan_in[6]}]
set_input_delay {*}[at_mean_arrival ring_clk] -min 0 [get_ports {scan_in[7]}]

# parasitics of the routed wires
# The kit has one set of extraction rules, read at both corners.
define_process_corner -ext_model_index 0 X
extract_parasitics -ext_model_file $platform/rcx_patterns.rules
write_spef $::env(ECO_OUT).spef
read_spef -corner slow $::env(ECO_OUT).spef
read_spef -corner fast $::env(ECO_OUT).spef
report_worst_slack -max
report_worst_slack -min
report_check_types -max_slew -max_capacitance -violators

# placement before the repair
set before [dict create]
foreach inst [$block getInsts] {
  dict set before [$inst getName] [list [[$inst getMaster] getName] {*}[$inst getLocation]]
}

remove_fillers
set_routing_layers -signal M2-M7 -clock M2-M7
set_global_routing_layer_adjustment M2-M7 0.25
global_route -start_incremental

# port buffers
# Scan ports were under case analysis when the flow buffered the ports.
foreach bterm [$block getBTerms] {
  set net [$bterm getNet]
  if {[$net getSigType] in {POWER GROUND CLOCK}} {
    continue
  }
  set iterms [$net getITerms]
  if {[llength $iterms] == 1 && [string match BUF* [[[[lindex $iterms 0] getInst] getMaster] getName]]} {
    continue
  }
  set box [lindex [[lindex [$bterm getBPins] 0] getBoxes] 0]
  set x [expr {([$box xMin] + [$box xMax]) / 2.0 / $dbu}]
  set y [expr {([$box yMin] + [$box yMax]) / 2.0 / $dbu}]
  insert_buffer -buffer_cell BUFx2_ASAP7_75t_R -net [get_nets [$net getName]] -location [list $x $y] -buffer_name port_buffer
  puts "eco: buffer at [$bterm getName]"
}

# slew, then hold
repair_design
repair_timing -hold -hold_margin 10
detailed_placement
check_placement -verbose

# rewire what moved
set changed 0
foreach inst [$block getInsts] {
  set name [$inst getName]
  set now [list [[$inst getMaster] getName] {*}[$inst getLocation]]
  if {[dict exists $before $name] && [dict get $before $name] eq $now} {
    continue
  }
  incr changed
  foreach iterm [$inst getITerms] {
    set net [$iterm getNet]
    if {$net ne "NULL" && [$net getSigType] ni {POWER GROUND} && [$net getWire] ne "NULL"} {
      odb::dbWire_destroy [$net getWire]
    }
  }
}
puts "eco: $changed instances new, moved or resized"
global_route -end_incremental
detailed_route -save_guide_updates

# fill
set fillers {}
foreach vt {L R SL} {
  foreach cell {FILLERxp5 FILLER DECAPx1 DECAPx2 DECAPx4 DECAPx6 DECAPx10} {
    lappend fillers ${cell}_ASAP7_75t_$vt
  }
}
filler_placement $fillers
global_connect
check_placement
write_db $::env(ECO_OUT)

extract_parasitics -ext_model_file $platform/rcx_patterns.rules
write_spef $::env(ECO_OUT).spef
read_spef -corner slow $::env(ECO_OUT).spef
read_spef -corner fast $::env(ECO_OUT).spef
report_worst_slack -max
report_worst_slack -min
report_check_types -max_slew -max_capacitance -violators
