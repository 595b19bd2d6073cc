# outline from the synthesized netlist
# Every DFFHQN is counted at the area of the SDFH that replaces it after the
# floorplan, so the core keeps its utilization once scan is in.
set block [ord::get_db_block]
set db [ord::get_db]

set cell_area 0.0
set macro_area 0.0
set scan_growth 0.0
foreach inst [$block getInsts] {
  set master [$inst getMaster]
  set area [expr {[$master getWidth] * [$master getHeight] / 1e6}]
  if {[$master isBlock]} {
    set macro_area [expr {$macro_area + $area}]
    continue
  }
  set cell_area [expr {$cell_area + $area}]
  if {[regsub {^DFFHQN(x[0-9]+_ASAP7_75t_.*)$} [$master getName] {SDFH\1} scan_name]} {
    set scan_master [$db findMaster $scan_name]
    set growth [expr {([$scan_master getWidth] - [$master getWidth]) * [$scan_master getHeight] / 1e6}]
    set scan_growth [expr {$scan_growth + $growth}]
  }
}
set core_target [expr {($cell_area + $scan_growth + $macro_area) / ($::env(TARGET_UTILIZATION) / 100.0)}]

# The die is exactly 3:2. Its height is an even number of rows beyond the
# margins, which keeps both core edges on the row and site grid.
set margin 2.16
set row 0.27
set rows 2
while {(1.5 * (2 * $margin + $rows * $row) - 2 * $margin) * ($rows * $row) < $core_target} {
  incr rows 2
}
set die_height [expr {2 * $margin + $rows * $row}]
set die_width [expr {1.5 * $die_height}]
set core_width [expr {$die_width - 2 * $margin}]
set core_height [expr {$die_height - 2 * $margin}]

set ::env(DIE_AREA) [format "0 0 %.3f %.3f" $die_width $die_height]
set ::env(CORE_AREA) [format "%.3f %.3f %.3f %.3f" $margin $margin [expr {$die_width - $margin}] [expr {$die_height - $margin}]]
unset -nocomplain ::env(CORE_UTILIZATION)

puts [format "outline: cells %.1f um2, scan growth %.1f um2, macros %.1f um2" $cell_area $scan_growth $macro_area]
puts [format "outline: die %.3f x %.3f um, core %.3f x %.3f um (%.0f um2), utilization %.1f%%" \
  $die_width $die_height $core_width $core_height [expr {$core_width * $core_height}] \
  [expr {100.0 * ($cell_area + $scan_growth + $macro_area) / ($core_width * $core_height)}]]
