# Repairs on the routed block: port buffers, slew, hold. Reads ECO_IN and
# writes ECO_OUT, so that a rerun starts again from the router's database.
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
# The flow's SDC, with scan_en and scan_mode free and the scan ports budgeted.
set ::env(FLOW_SCAN_FREE) 1
set ::clock_tree_built 1
read_sdc $::env(FUNC_SDC)
set_propagated_clock [all_clocks]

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
set eco_before [dict create]
foreach inst [$block getInsts] {
  dict set eco_before [$inst getName] [list [[$inst getMaster] getName] {*}[$inst getLocation]]
}

remove_fillers
set_routing_layers -signal M2-M7 -clock M2-M7
global_route -start_incremental

# port buffers where a port still meets logic
set core [$block getCoreArea]
set buffer_master [[ord::get_db] findMaster BUFx2_ASAP7_75t_R]
foreach bterm [$block getBTerms] {
  set name [$bterm getName]
  set net [$bterm getNet]
  if {$name in {clk ring_clk} || $net eq "NULL" || [$net getSigType] in {POWER GROUND}} {
    continue
  }
  set iterms [$net getITerms]
  if {[llength $iterms] == 0 || ([llength $iterms] == 1 && [string match BUF* [[[[lindex $iterms 0] getInst] getMaster] getName]])} {
    continue
  }
  set stem [regsub -all {[^a-z0-9_]} $name {}]
  set buffer [odb::dbInst_create $block $buffer_master ${stem}_eco_buffer]
  set inner [odb::dbNet_create $block ${stem}_eco_inner]
  foreach iterm $iterms {
    $iterm disconnect
    $iterm connect $inner
  }
  if {[$bterm getIoType] eq "INPUT"} {
    [$buffer findITerm A] connect $net
    [$buffer findITerm Y] connect $inner
  } else {
    [$buffer findITerm A] connect $inner
    [$buffer findITerm Y] connect $net
  }
  set box [lindex [[lindex [$bterm getBPins] 0] getBoxes] 0]
  set x [expr {max([$core xMin], min([$core xMax] - 1000, ([$box xMin] + [$box xMax]) / 2))}]
  set y [expr {max([$core yMin], min([$core yMax] - 540, ([$box yMin] + [$box yMax]) / 2))}]
  $buffer setLocation $x $y
  $buffer setPlacementStatus PLACED
  puts "eco: buffer at $name"
}
global_connect

# slew, then hold
repair_design
repair_timing -hold -hold_margin 10

source [file join [file dirname [info script]] .. eco_route.tcl]
write_db $::env(ECO_OUT)

extract_parasitics -ext_model_file $platform/rcx_patterns.rules
write_spef $::env(ECO_OUT).spef
read_spef -corner slow $::env(ECO_OUT).spef
read_spef -corner fast $::env(ECO_OUT).spef
report_worst_slack -max
report_worst_slack -min
report_check_types -max_slew -max_capacitance -violators
