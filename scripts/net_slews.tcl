# Worst slew at the loads of every signal net, at the slow corner, with one
# kind of parasitics, for scripts/slew_moves.py.
# usage: ODB=... PARASITICS=placement|FILE.spef SLEWS_OUT=FILE.tsv
#        openroad -no_init -no_splash -exit scripts/net_slews.tcl
# Each line of SLEWS_OUT is
#   net driver_master loads worst_slew_ps
# where loads is the sorted list of the net's load pins joined by commas,
# so that a net is compared only where its driver and loads are the same.
# Clock nets, nets without a driver or without loads are left out and
# counted. Only the slow corner is loaded, where the slew limit binds.
set root [file normalize [file join [file dirname [info script]] ..]]
foreach name {ODB PARASITICS SLEWS_OUT} {
  if {![info exists ::env($name)] || $::env($name) eq ""} {
    puts "FAIL $name is not set"
    exit 1
  }
}
set platform [file join $::env(FLOW_HOME) platforms asap7]
set library [file join $platform lib NLDM]
foreach vt {L R SL} {
  foreach name [list AO_${vt}VT_SS_nldm_211120.lib.gz INVBUF_${vt}VT_SS_nldm_220122.lib.gz \
      OA_${vt}VT_SS_nldm_211120.lib.gz SEQ_${vt}VT_SS_nldm_220123.lib \
      SIMPLE_${vt}VT_SS_nldm_211120.lib.gz] {
    read_liberty [file join $library asap7sc7p5t_$name]
  }
}
foreach macro {fakeram_256x128 fakeram_256x64 fakeram7_128x64} {
  read_liberty [file join $library $macro.lib]
}
if {![file exists $::env(ODB)]} {
  puts "FAIL no database $::env(ODB)"
  exit 1
}
read_db $::env(ODB)
set ::env(FLOW_SCAN_FREE) 1
set ::clock_tree_built 1
read_sdc [file join $root flow ide_tx_func.sdc]
set_propagated_clock [all_clocks]
source [file join $platform setRC.tcl]
set parasitics $::env(PARASITICS)
if {$parasitics eq "placement"} {
  set_wire_rc -clock -layer M5
  estimate_parasitics -placement
} elseif {[file exists $parasitics]} {
  read_spef $parasitics
} else {
  puts "FAIL no parasitics $parasitics"
  exit 1
}
read_sdc [file join $root flow ide_tx_func.sdc]

source [file join $root scripts slew_table.tcl]
puts "slews: [::write_slew_table $::env(SLEWS_OUT)]"
