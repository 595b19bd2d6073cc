# Hold buffers of a database by class (scripts/hold_classes.tcl), with their
# area against the cell area, and the bar on those that serve SI pins.
# usage: ODB=... [HOLD_SI_MAX=1000] openroad -no_init -no_splash -exit scripts/hold_buffers.tcl
# The cell area counts every standard cell but fillers, decaps and taps, and
# no macro, as the sign-off's placement check gives it. A buffer serves SI
# pins when its class holds SI (SI alone or SI+func). Exits 1 on a missing database, a hold buffer that drives nothing, or
# more hold buffers serving SI pins than HOLD_SI_MAX.
source [file join [file dirname [info script]] hold_classes.tcl]
if {![info exists ::env(ODB)] || ![file exists $::env(ODB)]} {
  puts "FAIL no database, set ODB"
  puts "0 passed, 1 failed"
  exit 1
}
set limit [expr {[info exists ::env(HOLD_SI_MAX)] && $::env(HOLD_SI_MAX) ne "" ? $::env(HOLD_SI_MAX) : 1000}]
read_db $::env(ODB)
set block [ord::get_db_block]
set dbu [$block getDbUnitsPerMicron]

proc ::area_of {inst} {
  set master [$inst getMaster]
  return [expr {[$master getWidth] * [$master getHeight] / double($::dbu * $::dbu)}]
}

set cell_area 0.0
set cells 0
set scan_flops 0
foreach inst [$block getInsts] {
  set master [$inst getMaster]
  if {[$master isBlock] || [regexp {^(FILLER|DECAP|TAPCELL)} [$master getName]]} {
    continue
  }
  set cell_area [expr {$cell_area + [::area_of $inst]}]
  incr cells
  if {[string match SDF* [$master getName]]} {
    incr scan_flops
  }
}

set classes [::hold_classes $block]
set counts {}
set areas {}
dict for {name class} $classes {
  dict incr counts $class
  dict set areas $class [expr {[dict exists $areas $class] ? [dict get $areas $class] : 0.0}]
  dict set areas $class [expr {[dict get $areas $class] + [::area_of [$block findInst $name]]}]
}
set total [dict size $classes]
set total_area 0.0
dict for {class area} $areas {
  set total_area [expr {$total_area + $area}]
}
puts [format "hold: %s, %d cells, %.1f um2 cell area, %d scan flops" [file tail $::env(ODB)] $cells $cell_area $scan_flops]
puts [format "%-12s %8s %10s %10s" class count "area um2" "of cells"]
foreach class [lsort [dict keys $counts]] {
  puts [format "%-12s %8d %10.1f %9.2f%%" $class [dict get $counts $class] [dict get $areas $class] \
    [expr {100.0 * [dict get $areas $class] / $cell_area}]]
}
puts [format "%-12s %8d %10.1f %9.2f%%" all $total $total_area [expr {$total > 0 ? 100.0 * $total_area / $cell_area : 0.0}]]

set si 0
dict for {class count} $counts {
  if {"SI" in [split $class +]} {
    incr si $count
  }
}
if {[dict exists $counts none]} {
  puts "FAIL [dict get $counts none] hold buffers drive nothing"
  puts "0 passed, 1 failed"
  exit 1
}
if {$si > $limit} {
  puts "FAIL $si hold buffers serve SI pins, more than $limit"
  puts "0 passed, 1 failed"
  exit 1
}
puts "PASS $si hold buffers serve SI pins, at most $limit"
puts "1 passed, 0 failed"
