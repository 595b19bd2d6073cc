# slvt to lvt by slack
# An LVT cell is at most 28% slower than its SLVT twin at SS, and its slower
# edge also slows the next stage. A path with 250 ps of slack therefore stays
# positive even when every cell on it is swapped, so cells whose worst slack
# is at least that become LVT. Timing repair follows and swaps back where needed.
# Every slack is read before the first swap, because each swap would
# otherwise make the next query update the timing graph.
estimate_parasitics -placement
set swaps {}
foreach cell [get_cells *] {
  set master [get_property $cell ref_name]
  if {![regsub {_ASAP7_75t_SL$} $master {_ASAP7_75t_L} twin]} {
    continue
  }
  set slack 1e30
  foreach pin [get_pins -of_objects $cell -filter "direction == output"] {
    set pin_slack [get_property $pin slack_max]
    if {$pin_slack ne "INF" && $pin_slack < $slack} {
      set slack $pin_slack
    }
  }
  if {$slack < 250} {
    continue
  }
  set lib_cell [get_lib_cells */$twin]
  if {[llength $lib_cell] == 0} {
    continue
  }
  lappend swaps $cell [lindex $lib_cell 0]
}
foreach {cell lib_cell} $swaps {
  replace_cell $cell $lib_cell
}
puts "vt: [expr {[llength $swaps] / 2}] cells from SLVT to LVT"
report_worst_slack -max
