foreach name {FROZEN_ODB ECO_ODB BANNED} {
  if {![info exists ::env($name)] || $::env($name) eq "" || ![file readable $::env($name)]} {
    puts "FAIL $name is not set or not readable"
    puts "0 passed, 1 failed"
    exit 1
  }
}
set limit 6.0
set rebuild_prefix eco_banned_
set failures 0

proc fail {message} {
  puts "FAIL $message"
  incr ::failures
}

proc rect {box} {
  return [list [$box xMin] [$box yMin] [$box xMax] [$box yMax]]
}

# Fill and decap are placed again after any ECO, and taps are fixed with the
# rows, so none of them counts as touched.
proc physical_only {master} {
  return [expr {[$master getType] in {CORE_SPACER CORE_WELLTAP}
                || [regexp {^(FILLER|DECAP|TAPCELL)} [$master getName]]}]
}

proc load {path} {
  set db [odb::dbDatabase_create]
  if {[catch {odb::read_db $db $path} message] || [$db getChip] eq "NULL"} {
    puts "FAIL cannot read $path $message"
    puts "0 passed, 1 failed"
    exit 1
  }
  return [[$db getChip] getBlock]
}

# macros, pins, outline and cells of one block
proc summary {block} {
  set macros [dict create]
  set cells [dict create]
  foreach inst [$block getInsts] {
    set master [$inst getMaster]
    set place [list [$master getName] {*}[$inst getLocation] [$inst getOrient]]
    if {[$master isBlock]} {
      dict set macros [$inst getName] [list {*}$place [$inst getPlacementStatus]]
    } elseif {![physical_only $master]} {
      dict set cells [$inst getName] $place
    }
  }
  set pins [dict create]
  foreach bterm [$block getBTerms] {
    set shapes {}
    foreach bpin [$bterm getBPins] {
      foreach box [$bpin getBoxes] {
        lappend shapes [list [[$box getTechLayer] getName] {*}[rect $box] [$bpin getPlacementStatus]]
      }
    }
    dict set pins [$bterm getName] [lsort $shapes]
  }
  set outline [list [rect [$block getDieArea]] [rect [$block getCoreArea]]]
  return [list $macros $pins $outline $cells [$block getDbUnitsPerMicron]]
}

# banned masters
set handle [open $::env(BANNED)]
set banned [dict create]
foreach line [split [read $handle] "\n"] {
  set line [string trim $line]
  if {$line ne "" && [string index $line 0] ne "#"} {
    dict set banned [lindex $line 0] 1
  }
}
close $handle
if {[dict size $banned] == 0} {
  puts "FAIL no banned cells in $::env(BANNED)"
  exit 1
}

lassign [summary [load $::env(FROZEN_ODB)]] frozen_macros frozen_pins frozen_outline frozen_cells frozen_dbu
lassign [summary [load $::env(ECO_ODB)]] eco_macros eco_pins eco_outline eco_cells eco_dbu
if {$frozen_dbu != $eco_dbu} {
  fail "database units differ: $frozen_dbu and $eco_dbu"
}

# outline
if {$frozen_outline ne $eco_outline} {
  fail "outline changed from $frozen_outline to $eco_outline (die, core)"
}

# macros
set moved_macros 0
foreach name [lsort -unique [concat [dict keys $frozen_macros] [dict keys $eco_macros]]] {
  set before [expr {[dict exists $frozen_macros $name] ? [dict get $frozen_macros $name] : "missing"}]
  set after [expr {[dict exists $eco_macros $name] ? [dict get $eco_macros $name] : "missing"}]
  if {$before ne $after} {
    incr moved_macros
    fail "macro $name: $before, now $after"
  }
}
puts "macros: [dict size $frozen_macros] frozen, $moved_macros changed"

# block pins
set moved_pins 0
foreach name [lsort -unique [concat [dict keys $frozen_pins] [dict keys $eco_pins]]] {
  set before [expr {[dict exists $frozen_pins $name] ? [dict get $frozen_pins $name] : "missing"}]
  set after [expr {[dict exists $eco_pins $name] ? [dict get $eco_pins $name] : "missing"}]
  if {$before ne $after} {
    incr moved_pins
    if {$moved_pins <= 10} {
      fail "pin $name: $before, now $after"
    }
  }
}
if {$moved_pins > 10} {
  fail "[expr {$moved_pins - 10}] more pins changed"
}
puts "pins: [dict size $frozen_pins] frozen, $moved_pins changed"

# standard cells
set total [dict size $frozen_cells]
if {$total == 0} {
  puts "FAIL no standard cells in $::env(FROZEN_ODB)"
  puts "0 passed, 1 failed"
  exit 1
}
foreach group {banned rest} {
  foreach change {added removed resized moved} {
    set count($group,$change) 0
  }
}
dict for {name before} $frozen_cells {
  set group [expr {[dict exists $banned [lindex $before 0]] ? "banned" : "rest"}]
  if {![dict exists $eco_cells $name]} {
    incr count($group,removed)
    continue
  }
  set after [dict get $eco_cells $name]
  if {[lindex $before 0] ne [lindex $after 0]} {
    incr count($group,resized)
  } elseif {[lrange $before 1 end] ne [lrange $after 1 end]} {
    incr count($group,moved)
  }
}
set examples {}
dict for {name after} $eco_cells {
  if {[dict exists $frozen_cells $name]} {
    continue
  }
  if {[string match ${rebuild_prefix}* $name]} {
    incr count(banned,added)
  } else {
    incr count(rest,added)
    if {[llength $examples] < 5} {
      lappend examples $name
    }
  }
}

puts [format "%-10s %10s %10s" change banned rest]
foreach change {added removed resized moved} {
  puts [format "%-10s %10d %10d" $change $count(banned,$change) $count(rest,$change)]
}
foreach group {banned rest} {
  set touched($group) [expr {$count($group,added) + $count($group,removed)
                             + $count($group,resized) + $count($group,moved)}]
  set share($group) [expr {100.0 * $touched($group) / $total}]
}
puts [format "%-10s %10d %10d   of %d standard cells" touched $touched(banned) $touched(rest) $total]
puts [format "%-10s %9.2f%% %9.2f%%" share $share(banned) $share(rest)]
if {$examples ne ""} {
  puts "added outside $rebuild_prefix*: [join $examples {, }]"
}

# verdict
if {$share(rest) > $limit} {
  fail [format "%.2f%% of standard cells touched beyond the banned replacements, limit %s%%" $share(rest) $limit]
}
if {$failures > 0} {
  puts "0 passed, $failures failed"
  exit 1
}
puts [format "PASS no macro or pin moved, %.2f%% touched beyond the banned replacements, limit %s%%" $share(rest) $limit]
puts "1 passed, 0 failed"
