set platform $::env(POWER_PLATFORM)
set window $::env(POWER_WINDOW)

# typical corner, all three threshold flavours and the macros
foreach vt {L R SL} {
  foreach name [list AO_${vt}VT_TT_nldm_211120.lib.gz INVBUF_${vt}VT_TT_nldm_220122.lib.gz \
      OA_${vt}VT_TT_nldm_211120.lib.gz SEQ_${vt}VT_TT_nldm_220123.lib SIMPLE_${vt}VT_TT_nldm_211120.lib.gz] {
    read_liberty $platform/lib/NLDM/asap7sc7p5t_$name
  }
}
foreach macro {fakeram_256x128 fakeram_256x64 fakeram7_128x64} {
  read_liberty $platform/lib/NLDM/$macro.lib
}
read_db $::env(POWER_ODB)

set ::clock_tree_built 1
read_sdc flow/ide_tx_func.sdc
set_propagated_clock [all_clocks]

# parasitics
# Before detailed routing there is no SPEF, so global routing gives an estimate.
if {$::env(POWER_SPEF) eq "global_routing"} {
  source $platform/setRC.tcl
  estimate_parasitics -global_routing
} else {
  read_spef $::env(POWER_SPEF)
}
sta::redirect_string_begin
report_parasitic_annotation
set parasitics [sta::redirect_string_end]
puts $parasitics
if {![regexp {Found (\d+) unannotated drivers} $parasitics -> bare]} {
  error "no parasitic annotation report"
}
set drivers [expr {[llength [get_pins -hierarchical * -filter "direction == output"]] + [llength [all_inputs]]}]

# activity of the window
read_vcd -scope $::env(POWER_SCOPE) $::env(POWER_VCD)
sta::redirect_string_begin
report_activity_annotation
set annotation [sta::redirect_string_end]
puts $annotation
if {![regexp {vcd\s+(\d+)} $annotation -> annotated] || ![regexp {unannotated\s+(\d+)} $annotation -> unannotated]} {
  error "no activity annotation from $::env(POWER_VCD)"
}

# standard cells are the design less the macros
report_power
set macros [get_cells -filter is_memory]
report_power -instances $macros
set scene [sta::cmd_scene]
set total [lindex [sta::design_power $scene] 3]
set leakage [lindex [sta::design_power $scene] 2]
set macro_power 0.0
set macro_leakage 0.0
foreach macro $macros {
  set macro_power [expr {$macro_power + [lindex [sta::instance_power $macro $scene] 3]}]
  set macro_leakage [expr {$macro_leakage + [lindex [sta::instance_power $macro $scene] 2]}]
}
# hold buffers by class (scripts/hold_classes.tcl), their share of the
# standard-cell power
source [file join [file dirname [info script]] hold_classes.tcl]
set hold_classes [::hold_classes [ord::get_db_block]]
set hold_power {}
dict for {name class} $hold_classes {
  set cell [sta::find_instance $name]
  if {$cell eq "NULL" || $cell eq ""} {
    error "hold buffer $name is not in the timing network"
  }
  set value [expr {[lindex [sta::instance_power $cell $scene] 3] * 1e3}]
  dict set hold_power $class [expr {([dict exists $hold_power $class] ? [dict get $hold_power $class] : 0.0) + $value}]
}
set hold_total 0.0
set hold_line ""
foreach class [lsort [dict keys $hold_power]] {
  set hold_total [expr {$hold_total + [dict get $hold_power $class]}]
  append hold_line [format " %s_mw %.4f" $class [dict get $hold_power $class]]
}
set standard_mw [expr {($total - $macro_power) * 1e3}]
puts [format "hold_power %s buffers %d all_mw %.4f share_pct %.2f%s" $window [dict size $hold_classes] $hold_total \
  [expr {$standard_mw > 0 ? 100.0 * $hold_total / $standard_mw : 0.0}] $hold_line]

puts [format "power %s macros %d total_mw %.4f macro_mw %.4f standard_mw %.4f annotated_pct %.2f parasitics_pct %.2f standard_leakage_mw %.4f" \
  $window [llength $macros] [expr {$total * 1e3}] [expr {$macro_power * 1e3}] \
  [expr {($total - $macro_power) * 1e3}] [expr {100.0 * $annotated / ($annotated + $unannotated)}] \
  [expr {100.0 * ($drivers - $bare) / $drivers}] [expr {($leakage - $macro_leakage) * 1e3}]]
