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
set macro_power 0.0
foreach macro $macros {
  set macro_power [expr {$macro_power + [lindex [sta::instance_power $macro $scene] 3]}]
}
puts [format "power %s macros %d total_mw %.4f macro_mw %.4f standard_mw %.4f annotated_pct %.2f parasitics_pct %.2f" \
  $window [llength $macros] [expr {$total * 1e3}] [expr {$macro_power * 1e3}] \
  [expr {($total - $macro_power) * 1e3}] [expr {100.0 * $annotated / ($annotated + $unannotated)}] \
  [expr {100.0 * ($drivers - $bare) / $drivers}]]
