# Setup slack of the round path and the GHASH loop at SS against the reserve
# that the specification requires at RTL freeze (55 ps).
# usage: ODB=... SPEF=... [RESERVE_PS=55] openroad -exit scripts/round_path_reserve.tcl
set platform $::env(FLOW_HOME)/platforms/asap7
foreach library [glob $platform/lib/NLDM/asap7sc7p5t_*_{LVT,RVT,SLVT}_SS_nldm_*.lib*] {
  read_liberty $library
}
foreach macro {fakeram_256x128 fakeram_256x64 fakeram7_128x64} {
  read_liberty $platform/lib/NLDM/$macro.lib
}
read_db $::env(ODB)
read_spef $::env(SPEF)
set ::clock_tree_built 1
read_sdc [file join [file dirname [info script]] .. flow ide_tx_func.sdc]
set reserve [expr {[info exists ::env(RESERVE_PS)] ? $::env(RESERVE_PS) : 55}]

# round units and the GHASH accumulator
set failures 0
foreach {group pattern} {
  round_path u_ring/g_unit*u_round/state*/D
  ghash_loop u_ghash/partial*/D
} {
  set pins [get_pins -hierarchical $pattern]
  if {[llength $pins] == 0} {
    puts "FAIL $group: no endpoint matches $pattern"
    incr failures
    continue
  }
  set path [find_timing_paths -to $pins -path_delay max -group_path_count 1]
  if {[llength $path] == 0} {
    puts "FAIL $group: no timed path"
    incr failures
    continue
  }
  set slack [get_property [lindex $path 0] slack]
  set endpoint [get_full_name [get_property [lindex $path 0] endpoint]]
  if {$slack < $reserve} {
    puts [format "FAIL %s: %.1f ps at %s, reserve %s ps" $group $slack $endpoint $reserve]
    incr failures
  } else {
    puts [format "PASS %s: %.1f ps at %s, reserve %s ps" $group $slack $endpoint $reserve]
  }
}
puts "[expr {2 - $failures}] passed, $failures failed"
exit [expr {$failures > 0}]
