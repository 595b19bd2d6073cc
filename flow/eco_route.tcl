# Second half of an ECO round on a routed database, sourced after the edits.
# Expects eco_before (instance name -> master and location before the edits),
# started with global_route -start_incremental and fill removed.

# legalize the edits alone
set block [ord::get_db_block]
set locked {}
foreach inst [$block getInsts] {
  set name [$inst getName]
  if {[$inst getPlacementStatus] ne "PLACED" || ![dict exists $eco_before $name]} {
    continue
  }
  if {[dict get $eco_before $name] eq [list [[$inst getMaster] getName] {*}[$inst getLocation]]} {
    $inst setPlacementStatus LOCKED
    lappend locked $inst
  }
}
detailed_placement
foreach inst $locked {
  $inst setPlacementStatus PLACED
}
check_placement -verbose

# rewire the nets of every new, resized or moved cell
# A swap of Vt in place keeps the layout of every pin, so its nets keep
# their wires.
set changed 0
set flavours 0
set rewired {}
foreach inst [$block getInsts] {
  set name [$inst getName]
  set now [list [[$inst getMaster] getName] {*}[$inst getLocation]]
  if {[dict exists $eco_before $name] && [dict get $eco_before $name] eq $now} {
    continue
  }
  incr changed
  if {[dict exists $eco_before $name]} {
    lassign [dict get $eco_before $name] master x y
    set old_base [regsub {_ASAP7_75t_(L|R|SL)$} $master {}]
    set new_base [regsub {_ASAP7_75t_(L|R|SL)$} [lindex $now 0] {}]
    if {$old_base eq $new_base && [lrange $now 1 2] eq [list $x $y]} {
      incr flavours
      continue
    }
  }
  foreach iterm [$inst getITerms] {
    set net [$iterm getNet]
    if {$net ne "NULL" && [$net getSigType] ni {POWER GROUND}} {
      dict set rewired [$net getName] 1
    }
  }
}
foreach name [dict keys $rewired] {
  set net [$block findNet $name]
  if {[$net getWire] ne "NULL"} {
    odb::dbWire_destroy [$net getWire]
  }
}

# With ECO_ROUTE=all every signal net is routed again from the guides of
# the incremental global route. On this block the detailed router did not
# converge over kept wires (2.36 M violations after its first iteration with
# 10,903 nets rewired), while a route of the whole block converges.
set route_all [expr {[info exists ::env(ECO_ROUTE)] && $::env(ECO_ROUTE) eq "all"}]
if {$route_all} {
  foreach net [$block getNets] {
    if {![$net isSpecial] && [$net getWire] ne "NULL"} {
      odb::dbWire_destroy [$net getWire]
    }
  }
}
set routed 0
foreach net [$block getNets] {
  if {[$net getWire] ne "NULL"} {
    incr routed
  }
}
puts "eco: $changed instances new, moved or resized ($flavours of them Vt swaps in place), [dict size $rewired] nets rewired, $routed nets keep their wires"
global_route -end_incremental

# The incremental global route leaves a guide on every net, and the detailed
# router routes every net that has one, over the wires it keeps. Only the
# rewired nets keep their guides.
set unguided 0
foreach net [$block getNets] {
  if {!$route_all && [$net getWire] ne "NULL" && ![dict exists $rewired [$net getName]]} {
    $net clearGuides
    incr unguided
  }
}
puts "eco: guides taken off $unguided routed nets"

# the flow's own detailed route
if {$route_all || [dict size $rewired] > 0} {
  detailed_route -output_drc $::env(ECO_OUT).drc.rpt -droute_end_iter 64 -verbose 1 -drc_report_iter_step 5
  puts "eco: [detailed_route_num_drvs] violations after detailed route"
} else {
  puts "eco: nothing changed, no detailed route"
}

# fill
set fillers {}
foreach vt {L R SL} {
  foreach cell {FILLERxp5 FILLER DECAPx1 DECAPx2 DECAPx4 DECAPx6 DECAPx10} {
    lappend fillers ${cell}_ASAP7_75t_$vt
  }
}
filler_placement $fillers
global_connect
check_placement
