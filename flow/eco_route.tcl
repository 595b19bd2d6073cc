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
# the incremental global route (the whole-block route of release 1.0).
# Without it, the nets of new, resized and moved cells are routed and every
# other net keeps its wires.
set route_all [expr {[info exists ::env(ECO_ROUTE)] && $::env(ECO_ROUTE) eq "all"}]
if {$route_all} {
  foreach net [$block getNets] {
    if {![$net isSpecial] && [$net getWire] ne "NULL"} {
      odb::dbWire_destroy [$net getWire]
    }
  }
}

# The incremental global route takes the wires off every net it holds as
# changed, and a Vt swap in place (swapMaster) counts as a change, so the
# nets of the swapped cells would be routed again although their pins did
# not move. Their wires are copied to wires of no net first and put back.
proc eco_copy_wire {net} {
  set copy [odb::dbWire_create [$net getBlock]]
  $copy append [$net getWire]
  return $copy
}
# the shapes of a wire, layer and box each, in order
proc eco_wire_shapes {wire} {
  set itr [odb::dbWirePathItr]
  set path [odb::dbWirePath]
  set pshape [odb::dbWirePathShape]
  $itr begin $wire
  set out {}
  while {[$itr getNextPath $path]} {
    while {[$itr getNextShape $pshape]} {
      set shape [$pshape cget -shape]
      lappend out [list [[$pshape cget -layer] getName] [$shape xMin] [$shape yMin] [$shape xMax] [$shape yMax]]
    }
  }
  return [lsort $out]
}
set saved [dict create]
set kept_before [dict create]
foreach net [$block getNets] {
  if {![$net isSpecial] && [$net getWire] ne "NULL"} {
    dict set kept_before [$net getName] 1
  }
}
if {!$route_all} {
  foreach inst [$block getInsts] {
    set name [$inst getName]
    if {![dict exists $eco_before $name]} {
      continue
    }
    lassign [dict get $eco_before $name] master x y
    if {$master eq [[$inst getMaster] getName]} {
      continue
    }
    foreach iterm [$inst getITerms] {
      set net [$iterm getNet]
      if {$net ne "NULL" && ![$net isSpecial] && [$net getWire] ne "NULL"
          && ![dict exists $saved [$net getName]]} {
        dict set saved [$net getName] [eco_copy_wire $net]
      }
    }
  }
}
set routed [dict size $kept_before]
puts "eco: $changed instances new, moved or resized ($flavours of them Vt swaps in place), [dict size $rewired] nets rewired, $routed nets keep their wires"
global_route -end_incremental

set restored 0
dict for {name copy} $saved {
  set net [$block findNet $name]
  if {[$net getWire] eq "NULL"} {
    $copy attach $net
    incr restored
  } else {
    odb::dbWire_destroy $copy
  }
}
set lost {}
dict for {name -} $kept_before {
  set net [$block findNet $name]
  if {$net eq "NULL" || [$net getWire] eq "NULL"} {
    lappend lost $name
  }
}
puts "eco: wires of [dict size $saved] nets of Vt swaps saved, $restored put back after the global route, [llength $lost] other nets lost their wires there"

# The incremental global route leaves a guide on every net, and the detailed
# router routes every net that has one. Only nets without wires keep their
# guides.
set unguided 0
set ndr_nets {}
foreach net [$block getNets] {
  if {!$route_all && [$net getWire] ne "NULL"} {
    $net clearGuides
    incr unguided
    if {[$net getNonDefaultRule] ne "NULL"} {
      lappend ndr_nets [list $net [eco_copy_wire $net]]
    }
  }
}
# The router reads the pin vias of a net with a non-default rule without
# their taper, so each is checked with the rule's double spacing on M1
# against its own pin and the cell, a violation that the router cannot mend
# on a net without guides, and it writes the vias back without their taper.
# The rules get the layer's own spacing on M1, which the tapered pin vias had
# in the frozen route, for the route alone; on the other layers they hold
# against the new wires. The kept nets with a rule get their wires back as
# they were after the route.
set relaxed {}
set relax_layers [expr {[info exists ::env(ECO_NDR_PIN_LAYERS)] ? $::env(ECO_NDR_PIN_LAYERS) : "M1"}]
if {!$route_all} {
  foreach rule [$block getNonDefaultRules] {
    foreach name $relax_layers {
      set layer [[$block getTech] findLayer $name]
      set layer_rule [$rule getLayerRule $layer]
      if {$layer_rule ne "NULL"} {
        lappend relaxed [list $layer_rule [$layer_rule getSpacing]]
        $layer_rule setSpacing [$layer getSpacing]
      }
    }
  }
}
puts "eco: guides taken off $unguided routed nets, [llength $ndr_nets] of them with a non-default rule, its spacing on $relax_layers the layer's own for the route ([llength $relaxed] layer rules)"

# the flow's own detailed route
set end_iter [expr {[info exists ::env(ECO_DRT_END_ITER)] ? $::env(ECO_DRT_END_ITER) : 64}]
set drc_step [expr {[info exists ::env(ECO_DRC_STEP)] ? $::env(ECO_DRC_STEP) : 5}]
set unrouted 0
foreach net [$block getNets] {
  if {![$net isSpecial] && [$net getWire] eq "NULL" && [llength [$net getGuides]] > 0} {
    incr unrouted
  }
}
# For study of the route alone: ECO_PRE_ROUTE_ODB names a database written
# here, with the guides and relaxed rules that the detailed route reads, and
# ECO_STOP_BEFORE_ROUTE=1 ends the session after it.
if {[info exists ::env(ECO_PRE_ROUTE_ODB)] && $::env(ECO_PRE_ROUTE_ODB) ne ""} {
  write_db $::env(ECO_PRE_ROUTE_ODB)
  puts "eco: database before the detailed route written to $::env(ECO_PRE_ROUTE_ODB)"
  if {[info exists ::env(ECO_STOP_BEFORE_ROUTE)] && $::env(ECO_STOP_BEFORE_ROUTE) eq "1"} {
    exit 0
  }
}
if {$unrouted > 0} {
  puts "eco: detailed route of $unrouted nets, to iteration $end_iter"
  detailed_route -output_drc $::env(ECO_OUT).drc.rpt -droute_end_iter $end_iter -verbose 1 -drc_report_iter_step $drc_step
  puts "eco: [detailed_route_num_drvs] violations after detailed route"
} else {
  puts "eco: nothing changed, no detailed route"
}

# the rules and the kept nets with a rule as they were
foreach item $relaxed {
  lassign $item layer_rule spacing
  $layer_rule setSpacing $spacing
}
set mismatch 0
foreach item $ndr_nets {
  lassign $item net copy
  set wire [$net getWire]
  if {$wire eq "NULL" || [eco_wire_shapes $wire] ne [eco_wire_shapes $copy]} {
    incr mismatch
    puts "eco: kept net [$net getName] changed in the detailed route"
  }
  if {$wire ne "NULL"} {
    odb::dbWire_destroy $wire
  }
  $copy attach $net
}
if {$mismatch > 0} {
  error "eco: $mismatch kept nets with a non-default rule were changed by the detailed route"
}
puts "eco: [llength $ndr_nets] kept nets with a non-default rule given back their wires"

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
