# One further pass of the ECO's round over kept wires, in a session of its
# own, on the database that flow/eco_route.tcl wrote.
#
# A kept net has no guide, so the detailed router cannot rip it up, and a
# violation between a kept wire and a routed one can only be mended by the
# routed net; where that net has no other way, the count stays. This pass
# routes again, from their guides of the round's incremental global route
# (ECO_GUIDES_OUT of flow/eco_route.tcl), the nets named in a violation of
# the last route and the nets with a wire within PASS_MARGIN um of one;
# every other net keeps the wires it has. The router keeps its design
# between two detailed_route calls of one session (a second call in the
# round's session repeated the first call's violations on the example
# design, a fresh session mended them), hence a session per pass.
#
#   PASS_ODB      database to read and write again (fill is taken out and
#                 placed again)
#   PASS_GUIDES   guides of the round's global route (write_guides)
#   PASS_REPORT   the last route's violations (detailed_route -output_drc);
#                 renamed to PASS_REPORT-pass<PASS_NUMBER - 1> here
#   PASS_NUMBER   1, 2, ...
#   PASS_MARGIN   um around each violation (default 1.0)
#   PASS_END_ITER last iteration of the route (default 64)
#   PASS_THREADS  threads (default 8)
#   PASS_DEF      DEF written beside the database (optional)
#   PASS_NETS     file to which the names of the nets routed again are
#                 added, one per line (eco/def_wires.py compare --routed-again)

proc setting {name {default ""}} {
  if {[info exists ::env($name)] && $::env($name) ne ""} {
    return $::env($name)
  }
  if {$default eq ""} {
    error "ripup_pass.tcl: $name is not set"
  }
  return $default
}
set odb [setting PASS_ODB]
set guides [setting PASS_GUIDES]
set report [setting PASS_REPORT]
set number [setting PASS_NUMBER]
set margin [setting PASS_MARGIN 1.0]
set end_iter [setting PASS_END_ITER 64]
set_thread_count [setting PASS_THREADS 8]
set nets_file [setting PASS_NETS]
foreach file [list $odb $guides $report] {
  if {![file exists $file]} {
    error "ripup_pass.tcl: $file not found"
  }
}

# the last route's violations: nets named and boxes, every line read
proc read_violations {file} {
  set violations {}
  set fh [open $file r]
  set nets {}
  set kind ""
  while {[gets $fh line] >= 0} {
    if {[regexp {^violation type: (.*)$} $line -> kind]} {
      set nets {}
    } elseif {[regexp {^\s*srcs:(.*)$} $line -> srcs]} {
      foreach src [split [string trim $srcs] " "] {
        if {[string match net:* $src]} {
          lappend nets [string range $src 4 end]
        }
      }
    } elseif {[regexp {^\s*bbox = \(([-0-9.]+), ([-0-9.]+)\) - \(([-0-9.]+), ([-0-9.]+)\) on Layer (\S+)$} \
                 $line -> x1 y1 x2 y2 layer]} {
      lappend violations [list $kind $nets $x1 $y1 $x2 $y2 $layer]
    } elseif {[string trim $line] ne ""} {
      close $fh
      error "ripup_pass.tcl: line of $file not understood: $line"
    }
  }
  close $fh
  return $violations
}
set violations [read_violations $report]
if {[llength $violations] == 0} {
  puts "pass $number: no violation left in $report, nothing to route"
  exit 0
}

read_db $odb
set block [ord::get_db_block]
set dbu [$block getDbUnitsPerMicron]
proc find_net {block name} {
  set net [$block findNet $name]
  if {$net eq "NULL"} {
    set net [$block findNet [string map {\\ {}} $name]]
  }
  return $net
}

# nets named, and the boxes around the violations on a grid of bins
set rip [dict create]
set bin 2000
set grid [dict create]
set named 0
foreach violation $violations {
  lassign $violation kind nets x1 y1 x2 y2
  foreach name $nets {
    set net [find_net $block $name]
    if {$net eq "NULL"} {
      error "ripup_pass.tcl: net $name of a violation not found"
    }
    if {![$net isSpecial] && ![dict exists $rip [$net getName]]} {
      dict set rip [$net getName] 1
      incr named
    }
  }
  set rx1 [expr {round(($x1 - $margin) * $dbu)}]
  set ry1 [expr {round(($y1 - $margin) * $dbu)}]
  set rx2 [expr {round(($x2 + $margin) * $dbu)}]
  set ry2 [expr {round(($y2 + $margin) * $dbu)}]
  for {set bx [expr {$rx1 / $bin}]} {$bx <= $rx2 / $bin} {incr bx} {
    for {set by [expr {$ry1 / $bin}]} {$by <= $ry2 / $bin} {incr by} {
      dict lappend grid $bx,$by [list $rx1 $ry1 $rx2 $ry2]
    }
  }
}

# nets with a wire shape within the margin of a violation
# A net with a non-default rule (the clock tree's upper nets) is routed
# again from its guide in every pass, as the round routes it
# (flow/eco_route.tcl): kept in a session of its own, its tapered pin
# segments are read back with the rule's double spacing against the supply
# rails and pins, which the router cannot mend on a net without guides
# (eco-16, a first pass that kept them: 62 violations after 5 iterations,
# each on a clock net).
set ndr_routed 0
foreach net [$block getNets] {
  if {![$net isSpecial] && [$net getNonDefaultRule] ne "NULL" && ![dict exists $rip [$net getName]]} {
    dict set rip [$net getName] 1
    incr ndr_routed
  }
}
set near 0
set itr [odb::dbWirePathItr]
set path [odb::dbWirePath]
set pshape [odb::dbWirePathShape]
foreach net [$block getNets] {
  if {[$net isSpecial] || [$net getWire] eq "NULL" || [dict exists $rip [$net getName]]} {
    continue
  }
  set hit 0
  $itr begin [$net getWire]
  while {!$hit && [$itr getNextPath $path]} {
    while {!$hit && [$itr getNextShape $pshape]} {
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
    dict set rip [$net getName] 1
    incr near
  }
}

# the nets to route get their guides and lose their wires; every other net
# keeps its wires and has no guide
remove_fillers
read_guides $guides
set routed 0
foreach net [$block getNets] {
  if {[$net isSpecial]} {
    continue
  }
  if {![dict exists $rip [$net getName]]} {
    $net clearGuides
    continue
  }
  if {[llength [$net getGuides]] == 0} {
    error "ripup_pass.tcl: net [$net getName] to route again has no guide in $guides"
  }
  if {[$net getWire] ne "NULL"} {
    odb::dbWire_destroy [$net getWire]
  }
  incr routed
}
set fh [open $nets_file a]
foreach name [lsort [dict keys $rip]] {
  puts $fh $name
}
close $fh
file rename -force $report $report-pass[expr {$number - 1}]
puts "pass $number: [llength $violations] violations left, $named nets named in them and $near nets within $margin um routed again ($routed nets), to iteration $end_iter; $ndr_routed further nets with a non-default rule"
detailed_route -output_drc $report -droute_end_iter $end_iter -verbose 1 -drc_report_iter_step 5
puts "pass $number: [detailed_route_num_drvs] violations after detailed route"

# fill, as flow/eco_route.tcl places it
set fillers {}
foreach vt {L R SL} {
  foreach cell {FILLERxp5 FILLER DECAPx1 DECAPx2 DECAPx4 DECAPx6 DECAPx10} {
    lappend fillers ${cell}_ASAP7_75t_$vt
  }
}
filler_placement $fillers
global_connect
check_placement
write_db $odb
if {[info exists ::env(PASS_DEF)] && $::env(PASS_DEF) ne ""} {
  write_def $::env(PASS_DEF)
}
