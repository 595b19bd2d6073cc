# Second half of an ECO round on a routed database, sourced after the edits.
# Expects eco_before (instance name -> master and location before the edits),
# eco_pins and eco_pin_nets (each instance's pins and their signal nets before
# the edits), started with global_route -start_incremental and fill removed.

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

# rewire the nets of every new, resized or moved cell, and the nets whose
# pin changed: the repair may exchange the nets of a cell's inputs. The
# caller gives eco_pins (instance name -> eco_pin_nets before the edits).
if {![info exists eco_pins] || [info procs eco_pin_nets] eq ""} {
  error "eco_route.tcl: eco_pins and eco_pin_nets (the pins' nets before the edits) are not given"
}
# A swap of Vt in place keeps the layout of every pin, so its nets keep
# their wires.
set changed 0
set flavours 0
set pin_swaps 0
set rewired {}
set footprints {}
foreach inst [$block getInsts] {
  set name [$inst getName]
  set now [list [[$inst getMaster] getName] {*}[$inst getLocation]]
  set pins_now [eco_pin_nets $inst]
  set known [dict exists $eco_before $name]
  set pins_same [expr {$known && [dict get $eco_pins $name] eq $pins_now}]
  if {$known && [dict get $eco_before $name] eq $now && $pins_same} {
    continue
  }
  incr changed
  set in_place 0
  if {$known} {
    lassign [dict get $eco_before $name] master x y
    set old_base [regsub {_ASAP7_75t_(L|R|SL)$} $master {}]
    set new_base [regsub {_ASAP7_75t_(L|R|SL)$} [lindex $now 0] {}]
    set in_place [expr {$old_base eq $new_base && [lrange $now 1 2] eq [list $x $y]}]
  }
  if {$in_place && $pins_same} {
    incr flavours
    continue
  }
  if {$in_place} {
    # the same cell in place with nets exchanged between its pins: only
    # the nets whose pin changed are rewired
    incr pin_swaps
    set before [dict get $eco_pins $name]
    foreach pair [concat $before $pins_now] {
      if {[lsearch -exact $before $pair] < 0 || [lsearch -exact $pins_now $pair] < 0} {
        dict set rewired [lindex $pair 1] 1
      }
    }
    continue
  }
  lappend footprints $inst
  foreach iterm [$inst getITerms] {
    set net [$iterm getNet]
    if {$net ne "NULL" && [$net getSigType] ni {POWER GROUND}} {
      dict set rewired [$net getName] 1
    }
  }
}

# A kept wire on M1 or M2 over a new, moved or resized cell lies on the
# cell's pins or on the tracks that reach them, and the router cannot move it
# (eco-9: 85% of the violations left after iteration 5 were on new or moved
# cells' footprints, most of them shorts on M2 between a kept wire and a net
# to route). Such nets are rewired too, on the round over kept wires.
set route_all [expr {[info exists ::env(ECO_ROUTE)] && $::env(ECO_ROUTE) eq "all"}]
set over 0
if {!$route_all} {
  set bin 2000
  set grid [dict create]
  foreach inst $footprints {
    set box [$inst getBBox]
    set rect [list [$box xMin] [$box yMin] [$box xMax] [$box yMax]]
    for {set bx [expr {[$box xMin] / $bin}]} {$bx <= [$box xMax] / $bin} {incr bx} {
      for {set by [expr {[$box yMin] / $bin}]} {$by <= [$box yMax] / $bin} {incr by} {
        dict lappend grid $bx,$by $rect
      }
    }
  }
  set itr [odb::dbWirePathItr]
  set path [odb::dbWirePath]
  set pshape [odb::dbWirePathShape]
  foreach net [$block getNets] {
    if {[$net isSpecial] || [$net getWire] eq "NULL" || [dict exists $rewired [$net getName]]} {
      continue
    }
    set hit 0
    $itr begin [$net getWire]
    while {!$hit && [$itr getNextPath $path]} {
      while {!$hit && [$itr getNextShape $pshape]} {
        if {[[$pshape cget -layer] getName] ni {M1 M2}} {
          continue
        }
        set shape [$pshape cget -shape]
        set x1 [$shape xMin]
        set y1 [$shape yMin]
        set x2 [$shape xMax]
        set y2 [$shape yMax]
        for {set bx [expr {$x1 / $bin}]} {!$hit && $bx <= $x2 / $bin} {incr bx} {
          for {set by [expr {$y1 / $bin}]} {!$hit && $by <= $y2 / $bin} {incr by} {
            if {![dict exists $grid $bx,$by]} {
              continue
            }
            foreach rect [dict get $grid $bx,$by] {
              lassign $rect cx1 cy1 cx2 cy2
              if {$x1 < $cx2 && $cx1 < $x2 && $y1 < $cy2 && $cy1 < $y2} {
                set hit 1
                break
              }
            }
          }
        }
      }
    }
    if {$hit} {
      dict set rewired [$net getName] 1
      incr over
    }
  }
}
puts "eco: $over kept nets rewired for their M1 or M2 wires over a new, moved or resized cell"
foreach name [dict keys $rewired] {
  set net [$block findNet $name]
  if {$net ne "NULL" && [$net getWire] ne "NULL"} {
    odb::dbWire_destroy [$net getWire]
  }
}

# With ECO_ROUTE=all every signal net is routed again from the guides of
# the incremental global route (the whole-block route of release 1.0).
# Without it, the nets of new, resized and moved cells are routed and every
# other net keeps its wires.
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
puts "eco: $changed instances new, moved, resized or with pins exchanged ($flavours of them Vt swaps in place, $pin_swaps with nets exchanged between pins), [dict size $rewired] nets rewired, $routed nets keep their wires"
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

# Rewired nets that the incremental global route did not hold as changed get
# no guide from it, and keep one only while the database holds the guides of
# the block's own route (eco-12, study-6). On a database that an earlier
# round wrote, the global route is run again over the whole block for them;
# the kept nets lose the guides it gives them below.
proc eco_open_nets {block} {
  set open {}
  foreach net [$block getNets] {
    if {[$net isSpecial] || [$net getSigType] in {POWER GROUND} || [$net getWire] ne "NULL"
        || [llength [$net getGuides]] > 0} {
      continue
    }
    if {[llength [$net getITerms]] + [llength [$net getBTerms]] >= 2} {
      lappend open [$net getName]
    }
  }
  return $open
}
set open_nets [eco_open_nets $block]
if {[llength $open_nets] > 0 && !$route_all} {
  set wired_before 0
  foreach net [$block getNets] {
    if {![$net isSpecial] && [$net getWire] ne "NULL"} {
      incr wired_before
    }
  }
  global_route
  set wired_after 0
  foreach net [$block getNets] {
    if {![$net isSpecial] && [$net getWire] ne "NULL"} {
      incr wired_after
    }
  }
  if {$wired_after != $wired_before} {
    error "eco: the global route for nets without guides changed the wires of [expr {$wired_before - $wired_after}] nets"
  }
  puts "eco: [llength $open_nets] rewired nets had no guide from the incremental global route; the global route was run again for them"
}

# The guides of every net, for a later pass that routes again the nets left
# in violation (eco/ripup_pass.tcl): the router keeps its design between two
# detailed_route calls of one session, so that pass runs in a session of its
# own and reads them from ECO_GUIDES_OUT.
if {!$route_all && [info exists ::env(ECO_GUIDES_OUT)] && $::env(ECO_GUIDES_OUT) ne ""} {
  write_guides $::env(ECO_GUIDES_OUT)
  puts "eco: guides of the global route written to $::env(ECO_GUIDES_OUT)"
}

# The incremental global route leaves a guide on every net, and the detailed
# router routes every net that has one. Only nets without wires keep their
# guides.
# A net with a non-default rule (the clock tree's upper nets) is routed
# again from its guide: the router reads back the pin segments that it laid
# with the default rule (TAPER) with the rule's double spacing, and finds
# violations on them against the cells' pins (study-1) and the supply rails
# (eco-8) that it cannot mend on a net without guides.
set unguided 0
set ndr_nets {}
foreach net [$block getNets] {
  if {$route_all || [$net isSpecial] || [$net getWire] eq "NULL"} {
    continue
  }
  if {[$net getNonDefaultRule] ne "NULL"} {
    if {[llength [$net getGuides]] == 0} {
      error "eco: net [$net getName] with a non-default rule has no guide to be routed again"
    }
    odb::dbWire_destroy [$net getWire]
    lappend ndr_nets [$net getName]
    continue
  }
  $net clearGuides
  incr unguided
}
puts "eco: guides taken off $unguided routed nets; [llength $ndr_nets] nets with a non-default rule routed again"

# Every signal net with two or more pins must now have wires or a guide:
# the detailed router routes only nets with guides and passes over the rest
# in silence. The incremental global route gives guides only to the nets it
# holds as changed; a net rewired for its wire over a changed cell is not
# one, and keeps a guide only while the database holds the guides of the
# block's own route. On a database that an earlier round wrote, whose kept
# nets have none, such nets would be left open (eco-12: 20 nets; neither a
# pin taken off and put back nor grt::add_net_to_route made the global
# route give them guides, study-6).
set unguided_open [eco_open_nets $block]
if {[llength $unguided_open] > 0} {
  error "eco: [llength $unguided_open] nets have neither wires nor a guide: [lrange $unguided_open 0 9]"
}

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
# here, with the guides that the detailed route reads, and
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
