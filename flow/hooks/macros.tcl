# macro placement from the data flow
set block [ord::get_db_block]
set dbu [$block getDbUnitsPerMicron]
set core [$block getCoreArea]
set core_left [expr {[$core xMin] / double($dbu)}]
set core_bottom [expr {[$core yMin] / double($dbu)}]
set core_right [expr {[$core xMax] / double($dbu)}]
set core_top [expr {[$core yMax] / double($dbu)}]
set channel $::env(MACRO_CHANNEL)

proc ::macro_instances {master_name} {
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

proc ::size_um {inst} {
  set master [$inst getMaster]
  set dbu [[ord::get_db_block] getDbUnitsPerMicron]
  return [list [expr {[$master getWidth] / double($dbu)}] [expr {[$master getHeight] / double($dbu)}]]
}

# place_macro snaps the pins onto the M4 tracks, which can push a macro
# that is flush with the north or east edge a few nanometres out of the
# core. It is then moved back by whole track pitches (48 nm).
proc ::put_macro {inst x y orientation} {
  set block [ord::get_db_block]
  set core [$block getCoreArea]
  place_macro -macro_name [$inst getName] -location [list $x $y] -orientation $orientation
  set box [$inst getBBox]
  set pitch [expr {round(0.048 * [$block getDbUnitsPerMicron])}]
  set dx [expr {max(0, [$box xMax] - [$core xMax])}]
  set dy [expr {max(0, [$box yMax] - [$core yMax])}]
  set dx [expr {int(ceil(double($dx) / $pitch)) * $pitch}]
  set dy [expr {int(ceil(double($dy) / $pitch)) * $pitch}]
  if {$dx || $dy} {
    lassign [$inst getLocation] left bottom
    $inst setPlacementStatus PLACED
    $inst setLocation [expr {$left - $dx}] [expr {$bottom - $dy}]
  }
  $inst setPlacementStatus FIRM
}

# Fakeram pins sit on the west edge of the macro in R0. MY turns them east.

# round-key banks
# Banks stand flush with the south edge in facing pairs in folded ring order
# (bank 0 MY, unit 0, unit N-1, bank N-1 R0), so no ring hop crosses more
# than one pair. The gap of a pair takes its two units at the band's density.
set banks [::macro_instances fakeram_256x128]
set units [llength $banks]
lassign [::size_um [lindex $banks 0]] bank_width bank_height

set ring_prefix [lindex [split [[lindex $banks 0] getName] "/."] 0]
set ring_area 0.0
foreach inst [$block getInsts] {
  if {![[$inst getMaster] isBlock] && [string match "${ring_prefix}\[/.\]*" [$inst getName]]} {
    set master [$inst getMaster]
    set ring_area [expr {$ring_area + [$master getWidth] * [$master getHeight] / double($dbu * $dbu)}]
  }
}
set band_density 0.60
set unit_width [expr {$ring_area / $units / ($bank_height * $band_density)}]

set pairs {}
for {set k 0} {$k < $units / 2} {incr k} {
  lappend pairs [list $k [expr {$units - 1 - $k}]]
}
if {$units % 2} {
  lappend pairs [list [expr {$units / 2}]]
}

# The band starts east of the counter banks' channel, or east of the
# hold-off buffers where the core is too low for both to pass each other.
set ring_left [expr {$core_left + $bank_width + 2 * $channel}]
set holdoff_buffers [::macro_instances fakeram_256x64]
if {[llength $holdoff_buffers] > 0} {
  lassign [::size_um [lindex $holdoff_buffers 0]] holdoff_width holdoff_height
  if {$bank_height + $holdoff_height + 2 * $channel > $core_top - $core_bottom} {
    set ring_left [expr {$core_left + [llength $holdoff_buffers] * ($holdoff_width + $channel) + $channel}]
  }
}
set ring_right [expr {$core_right - 0.2 * ($core_right - $core_left)}]
set pair_width [expr {2 * $bank_width + 2 * $channel + 2 * $unit_width}]
set widest [expr {($ring_right - $ring_left) / [llength $pairs]}]
if {$pair_width > $widest} {
  set pair_width $widest
}
set x $ring_left
foreach pair $pairs {
  ::put_macro [lindex $banks [lindex $pair 0]] $x $core_bottom MY
  if {[llength $pair] == 2} {
    ::put_macro [lindex $banks [lindex $pair 1]] [expr {$x + $pair_width - $bank_width}] $core_bottom R0
  }
  set x [expr {$x + $pair_width}]
}

# counter banks and hash-subkey bank
set counter_banks {}
set hash_banks {}
foreach inst [::macro_instances fakeram7_128x64] {
  if {[string match -nocase "*ghash*" [$inst getName]]} {
    lappend hash_banks $inst
  } else {
    lappend counter_banks $inst
  }
}

# Counter banks stand flush with the west edge in the south-west corner.
set y $core_bottom
foreach inst $counter_banks {
  lassign [::size_um $inst] width height
  ::put_macro $inst $core_left $y MY
  set y [expr {$y + $height + 2}]
}

# The hash-subkey bank stands flush with the east edge above the ring band,
# clear of the dl_ pins in the middle of that edge.
set y [expr {$core_top - 0.15 * ($core_top - $core_bottom)}]
foreach inst $hash_banks {
  lassign [::size_um $inst] width height
  ::put_macro $inst [expr {$core_right - $width}] [expr {$y - $height}] R0
  set y [expr {$y - $height - $channel}]
}

# hold-off buffers
# Both stand flush with the north edge in the north-west corner, side by side
# with a channel between them, so neither faces its pins into the other.
set x $core_left
foreach inst $holdoff_buffers {
  lassign [::size_um $inst] width height
  ::put_macro $inst $x [expr {$core_top - $height}] MY
  set x [expr {$x + $width + $channel}]
}

# keep-outs
# A partial blockage in front of every pin edge keeps half of the channel
# free for the pins' wiring and their hold buffers. It is also soft, since
# the detailed placer takes a partial blockage as a hard one and then fails
# on the cells that global placement left in the channel.
foreach inst [$block getInsts] {
  if {![[$inst getMaster] isBlock]} {
    continue
  }
  set box [$inst getBBox]
  set reach [expr {round($channel * $dbu)}]
  if {[$inst getOrient] eq "MY"} {
    set blockage [odb::dbBlockage_create $block [$box xMax] [$box yMin] [expr {[$box xMax] + $reach}] [$box yMax]]
  } else {
    set blockage [odb::dbBlockage_create $block [expr {[$box xMin] - $reach}] [$box yMin] [$box xMin] [$box yMax]]
  }
  $blockage setMaxDensity 50
  $blockage setSoft
  $inst setPlacementStatus FIRM
}
