# pins by interface
set block [ord::get_db_block]
set die [$block getDieArea]
set dbu [$block getDbUnitsPerMicron]
set width [expr {[$die xMax] / double($dbu)}]
set height [expr {[$die yMax] / double($dbu)}]
set middle_x [expr {$width / 2}]
set middle_y [expr {$height / 2}]

proc ports_matching {patterns} {
  set names {}
  foreach bterm [[ord::get_db_block] getBTerms] {
    foreach pattern $patterns {
      if {[string match $pattern [$bterm getName]]} {
        lappend names [$bterm getName]
        break
      }
    }
  }
  return [lsort -dictionary $names]
}

proc span {side from to} {
  return [format "%s:%.3f-%.3f" $side $from $to]
}

# transaction layer west, data link layer east, both at the middle
# rst_n stands beside tl_ready, since tl_ready falls combinationally with it
set tl_pins {}
foreach name [ports_matching {tl_*}] {
  lappend tl_pins $name
  if {$name eq "tl_ready"} {
    lappend tl_pins rst_n
  }
}
set_io_pin_constraint -group -order -pin_names $tl_pins \
  -region [span left [expr {$middle_y - 12}] [expr {$middle_y + 12}]]
set_io_pin_constraint -group -order -pin_names [ports_matching {dl_*}] \
  -region [span right [expr {$middle_y - 12}] [expr {$middle_y + 12}]]

# clk at the centre of the north edge, ring reset and ring clock beside it
place_pin -pin_name clk -layer M5 -location [list $middle_x $height] -pin_size {0.024 0.384} -force_to_die_boundary
set_io_pin_constraint -pin_names {ring_clk ring_rst_n} \
  -region [span top [expr {$middle_x - 4}] [expr {$middle_x + 4}]]

# register ring west of the clocks, scan east of them
set_io_pin_constraint -group -order -pin_names [ports_matching {ring_in_* ring_out_*}] \
  -region [span top [expr {$middle_x - 40}] [expr {$middle_x - 6}]]
set_io_pin_constraint -group -order -pin_names [ports_matching {scan_*}] \
  -region [span top [expr {$middle_x + 6}] [expr {$middle_x + 40}]]

place_pins -hor_layers M4 -ver_layers M5 -min_distance 4 -min_distance_in_tracks
