# floorplan and scan targets on a placed database (FLOW_DB)
read_db $::env(FLOW_DB)
set block [ord::get_db_block]
set tech [ord::get_db_tech]
set dbu [$block getDbUnitsPerMicron]
set failures 0

proc fail {message} {
  puts "FAIL: $message"
  incr ::failures
}

proc um {value} {
  return [expr {$value / double($::dbu)}]
}

proc setting {file name} {
  set handle [open $file]
  set text [read $handle]
  close $handle
  if {![regexp -line "^\\s*(?:export\\s+)?$name\\s*\\??=\\s*\"?(\[^\"\\s\]*)" $text -> value]} {
    error "$name is not set in $file"
  }
  return $value
}

set target [setting flow/stages/floorplan.mk TARGET_UTILIZATION]
set channel [setting flow/stages/floorplan.mk MACRO_CHANNEL]
set top_layer [setting signoff/ide_tx.limits.toml top_layer]
set die [$block getDieArea]
set core [$block getCoreArea]

# outline
set aspect [expr {double([$die dx]) / [$die dy]}]
if {abs($aspect - 1.5) > 0.01} {
  fail [format "die aspect %.3f, not 3:2" $aspect]
}

# frozen at RTL freeze
set frozen_die {243.810 162.540}
set frozen_core {239.490 158.220}
if {abs([um [$die dx]] - [lindex $frozen_die 0]) > 0.001 || abs([um [$die dy]] - [lindex $frozen_die 1]) > 0.001} {
  fail [format "die %.3f x %.3f um, frozen at %s x %s um" [um [$die dx]] [um [$die dy]] {*}$frozen_die]
}
if {abs([um [$core dx]] - [lindex $frozen_core 0]) > 0.001 || abs([um [$core dy]] - [lindex $frozen_core 1]) > 0.001} {
  fail [format "core %.3f x %.3f um, frozen at %s x %s um" [um [$core dx]] [um [$core dy]] {*}$frozen_core]
}
set cell_area 0.0
set routed 0
foreach inst [$block getInsts] {
  set master [$inst getMaster]
  if {[regexp {^(FILLER|DECAP)} [$master getName]]} {
    set routed 1
    continue
  }
  set cell_area [expr {$cell_area + [um [$master getWidth]] * [um [$master getHeight]]}]
}
set utilization [expr {100.0 * $cell_area / ([um [$core dx]] * [um [$core dy]])}]

# The target holds for the placed design. Tree, hold buffers and fill come
# later, so a filled database only reports its figure.
if {$routed} {
  puts [format "utilization %.1f%% without fill, not judged after fill" $utilization]
} elseif {abs($utilization - $target) > 3} {
  fail [format "utilization %.1f%%, target %s%%" $utilization $target]
}
puts [format "outline: die %.3f x %.3f um, core %.3f x %.3f um, utilization %.1f%%" \
  [um [$die dx]] [um [$die dy]] [um [$core dx]] [um [$core dy]] $utilization]

# macros by type
proc macros_of {master_name} {
  set found {}
  foreach inst [[ord::get_db_block] getInsts] {
    if {[[$inst getMaster] getName] eq $master_name} {
      dict set found [$inst getName] $inst
    }
  }
  set ordered {}
  foreach name [lsort -dictionary [dict keys $found]] {
    lappend ordered [dict get $found $name]
  }
  return $ordered
}

proc expect_orientation {inst orientation} {
  if {[$inst getOrient] ne $orientation} {
    fail "[$inst getName] is [$inst getOrient], expected $orientation"
  }
}

# Flush means within 0.1 um, since macros snap to the M4 tracks.
proc expect_edge {inst edge} {
  set box [$inst getBBox]
  set core [[ord::get_db_block] getCoreArea]
  set slack [expr {0.1 * $::dbu}]
  switch $edge {
    south { set flush [expr {[$box yMin] - [$core yMin] <= $slack}] }
    north { set flush [expr {[$core yMax] - [$box yMax] <= $slack}] }
    west { set flush [expr {[$box xMin] - [$core xMin] <= $slack}] }
    east { set flush [expr {[$core xMax] - [$box xMax] <= $slack}] }
  }
  if {!$flush} {
    fail "[$inst getName] is not flush with the $edge edge"
  }
}

# Round-key banks face each other in pairs in folded ring order, west to
# east, and the bank of the exit unit (round 14) is the easternmost.
set banks [macros_of fakeram_256x128]
set units [llength $banks]
set order {}
for {set k 0} {$k < $units / 2} {incr k} {
  lappend order $k [expr {$units - 1 - $k}]
}
if {$units % 2} {
  lappend order [expr {$units / 2}]
}
set previous ""
foreach unit $order {
  set inst [lindex $banks $unit]
  expect_edge $inst south
  expect_orientation $inst [expr {[lsearch $order $unit] % 2 ? "R0" : "MY"}]
  if {$previous ne "" && [[$inst getBBox] xMin] < [[$previous getBBox] xMax]} {
    fail "[$inst getName] is not east of [$previous getName]"
  }
  set previous $inst
}
set exit_bank [lindex $banks [expr {14 % $units}]]
foreach inst $banks {
  if {[[$inst getBBox] xMax] > [[$exit_bank getBBox] xMax]} {
    fail "[$inst getName] lies east of the exit unit's bank"
  }
}

set counter_banks {}
set hash_banks {}
foreach inst [macros_of fakeram7_128x64] {
  if {[string match -nocase "*ghash*" [$inst getName]]} {
    lappend hash_banks $inst
  } else {
    lappend counter_banks $inst
  }
}
foreach inst $counter_banks {
  expect_edge $inst west
  expect_orientation $inst MY
}
if {[llength $counter_banks] && [[[lindex $counter_banks 0] getBBox] yMin] - [$core yMin] > 0.1 * $dbu} {
  fail "the counter banks do not start in the south-west corner"
}
foreach inst $hash_banks {
  expect_edge $inst east
  expect_orientation $inst R0
}
set holdoff_buffers [macros_of fakeram_256x64]
foreach inst $holdoff_buffers {
  expect_edge $inst north
  expect_orientation $inst MY
}
if {[llength $holdoff_buffers] && [[[lindex $holdoff_buffers 0] getBBox] xMin] - [$core xMin] > 0.1 * $dbu} {
  fail "the hold-off buffers do not start in the north-west corner"
}
if {[llength $banks] + [llength $counter_banks] + [llength $hash_banks] + [llength $holdoff_buffers] == 0} {
  fail "no macros found"
}

# grid, tracks and channels
# Every macro lies on the manufacturing grid with its M4 pins on track, and
# the channel in front of its pin edge is inside the core, free of other
# macros and under a partial placement blockage.
set grid [$tech getManufacturingGrid]
set m4_tracks [$block findTrackGrid [$tech findLayer M4]]
set track_rows [$m4_tracks getGridY]
set macros [concat $banks $counter_banks $hash_banks $holdoff_buffers]
set reach [expr {round($channel * $dbu)}]
foreach inst $macros {
  set name [$inst getName]
  lassign [$inst getOrigin] x y
  if {$x % $grid || $y % $grid} {
    fail "$name is off the manufacturing grid"
  }
  set on_track 1
  foreach iterm [$inst getITerms] {
    if {[[$iterm getMTerm] getSigType] ne "SIGNAL"} {
      continue
    }
    set box [$iterm getBBox]
    if {[lsearch -exact -integer $track_rows [expr {([$box yMin] + [$box yMax]) / 2}]] < 0} {
      set on_track 0
    }
    break
  }
  if {!$on_track} {
    fail "$name has its M4 pins off track"
  }

  set box [$inst getBBox]
  if {[$box xMin] < [$core xMin] || [$box yMin] < [$core yMin] || [$box xMax] > [$core xMax] || [$box yMax] > [$core yMax]} {
    fail "$name leaves the core"
  }
  if {[$inst getOrient] eq "MY"} {
    set front [list [$box xMax] [$box yMin] [expr {[$box xMax] + $reach}] [$box yMax]]
  } else {
    set front [list [expr {[$box xMin] - $reach}] [$box yMin] [$box xMin] [$box yMax]]
  }
  lassign $front x1 y1 x2 y2
  if {$x1 < [$core xMin] || $x2 > [$core xMax]} {
    fail "the pin channel of $name leaves the core"
  }
  foreach other $macros {
    set second [$other getBBox]
    if {$other ne $inst && $x1 < [$second xMax] && [$second xMin] < $x2 && $y1 < [$second yMax] && [$second yMin] < $y2} {
      fail "[$other getName] stands in the pin channel of $name"
    }
  }
  set covered 0
  foreach blockage [$block getBlockages] {
    set area [$blockage getBBox]
    if {[$area xMin] <= $x1 && [$area xMax] >= $x2 && [$area yMin] <= $y1 && [$area yMax] >= $y2 && [$blockage getMaxDensity] < 100} {
      set covered 1
    }
  }
  if {!$covered} {
    fail "the pin channel of $name has no partial blockage"
  }
}

# pins by edge
set middle_x [expr {([$die xMin] + [$die xMax]) / 2}]
foreach bterm [$block getBTerms] {
  set name [$bterm getName]
  if {[$bterm getSigType] in {POWER GROUND}} {
    continue
  }
  switch -glob $name {
    tl_* -
    rst_n { set side west }
    dl_* { set side east }
    default { set side north }
  }
  set pins [$bterm getBPins]
  if {[llength $pins] == 0} {
    fail "$name is not placed"
    continue
  }
  set box [lindex [[lindex $pins 0] getBoxes] 0]
  switch $side {
    west { set found [expr {[$box xMin] == [$die xMin]}] }
    east { set found [expr {[$box xMax] == [$die xMax]}] }
    north { set found [expr {[$box yMax] == [$die yMax]}] }
  }
  if {!$found} {
    fail "$name is not on the $side edge"
  }
  set layer [$box getTechLayer]
  if {[$layer getRoutingLevel] > [[$tech findLayer $top_layer] getRoutingLevel]} {
    fail "$name is on [$layer getName], above $top_layer"
  }
  if {$name eq "clk" && abs(([$box xMin] + [$box xMax]) / 2 - $middle_x) > $dbu} {
    fail "clk is not at the centre of the north edge"
  }
}

# routing layers
set min_layer [setting flow/stages/floorplan.mk MIN_ROUTING_LAYER]
set max_layer [setting flow/stages/floorplan.mk MAX_ROUTING_LAYER]
if {$max_layer ne $top_layer} {
  fail "MAX_ROUTING_LAYER is $max_layer, not $top_layer"
}
set top_level [[$tech findLayer $top_layer] getRoutingLevel]
if {[[$tech findLayer $min_layer] getRoutingLevel] < 1} {
  fail "MIN_ROUTING_LAYER $min_layer is no routing layer"
}
foreach net [$block getNets] {
  if {[$net getSigType] in {POWER GROUND}} {
    continue
  }
  set wire [$net getWire]
  if {$wire eq "NULL"} {
    continue
  }
  set decoder [odb::dbWireDecoder]
  $decoder begin $wire
  while {[set opcode [$decoder next]] != $odb::dbWireDecoder_END_DECODE} {
    if {$opcode in [list $odb::dbWireDecoder_PATH $odb::dbWireDecoder_JUNCTION $odb::dbWireDecoder_SHORT]
        && [[$decoder getLayer] getRoutingLevel] > $top_level} {
      fail "[$net getName] is routed above $top_layer"
      break
    }
  }
}

# scan
# Only the reset synchronizers keep flops without scan, because no ASAP7
# scan flop has an asynchronous reset.
set scan_flops 0
set plain_flops 0
foreach inst [$block getInsts] {
  set master [[$inst getMaster] getName]
  if {[string match SDFH* $master]} {
    incr scan_flops
  } elseif {[regexp {^(DFF|ASYNC)} $master]} {
    if {[string match DFFASRHQN* $master] && [regexp {reset_sync|u_core_reset|u_ring_reset} [$inst getName]]} {
      continue
    }
    incr plain_flops
    if {$plain_flops <= 10} {
      fail "[$inst getName] ($master) is no scan flop"
    }
  }
}
if {$plain_flops > 10} {
  fail "$plain_flops flops in all are no scan flops"
}
set open_inputs 0
foreach inst [$block getInsts] {
  if {[string match SDFH* [[$inst getMaster] getName]] && [[$inst findITerm SI] getNet] eq "NULL"} {
    incr open_inputs
  }
}
if {$open_inputs} {
  fail "$open_inputs scan flops have no scan input"
}
puts "scan: $scan_flops scan flops, $plain_flops others"

puts "check_floorplan: $failures failures"
if {$failures} {
  exit 1
}
