# scan chains by the clock tree
# The chains were stitched after global placement in serpentine order
# (scan_stitch.tcl), before the tree existed, so that placement saw them.
# A hop there often joined flops on leaves far apart in the tree, whose
# clock arrivals the route moves apart (runs/scan_restitch.rst), and every
# such hop took a hold buffer. Once the tree is built the chains are
# stitched again in the tree's own order: a depth-first walk from the clock
# port, each net's children taken latest first, so that the flops of one
# leaf driver follow each other and a hop between leaves mostly joins
# leaves of one parent, with the capturing leaf's clock no later than the
# launching one's. Within a leaf the flops follow the nearest neighbour,
# from the flop nearest the last one stitched.
# The chains keep their ports, their port buffers and scan_out gates, the
# seven clk chains their equal lengths and chain 7 the ring_clk flops. A
# buffer left driving nothing once its SI pin has gone is removed.
set block [ord::get_db_block]
set db [ord::get_db]

# late arrival at each register's clock pin, by instance name
set ::restitch_clock_arrivals {}
foreach pin [all_registers -clock_pins] {
  set arrival [get_property $pin arrival_max_rise]
  set iterm [sta::sta_to_db_pin $pin]
  if {$iterm ne "NULL" && [string is double -strict $arrival] && abs($arrival) < 1e9} {
    dict set ::restitch_clock_arrivals [[$iterm getInst] getName] $arrival
  }
}

# children of a clock net: the nets behind its buffers, inverters and clock
# gates, and the scan flops it clocks
proc ::restitch_children {net} {
  set nets {}
  set flops {}
  foreach iterm [$net getITerms] {
    if {[$iterm isOutputSignal]} {
      continue
    }
    set inst [$iterm getInst]
    set master [[$inst getMaster] getName]
    set pin [[$iterm getMTerm] getName]
    if {[string match SDFH* $master] && $pin eq "CLK"} {
      lappend flops $inst
    } elseif {([regexp {^(BUF|INV|HB)} $master] && $pin eq "A") || ([string match ICG* $master] && $pin eq "CLK")} {
      foreach output [$inst getITerms] {
        if {[$output isOutputSignal] && [$output getNet] ne "NULL"} {
          lappend nets [$output getNet]
        }
      }
    }
  }
  return [list $nets $flops]
}

# median late arrival at the scan flops under a net, memoised
proc ::restitch_subtree_arrival {net} {
  set name [$net getName]
  if {[dict exists $::restitch_arrivals $name]} {
    return [dict get $::restitch_arrivals $name]
  }
  set values {}
  set queue [list $net]
  while {[llength $queue] > 0} {
    set current [lindex $queue 0]
    set queue [lrange $queue 1 end]
    lassign [::restitch_children $current] nets flops
    lappend queue {*}$nets
    foreach flop $flops {
      if {[dict exists $::restitch_clock_arrivals [$flop getName]]} {
        lappend values [dict get $::restitch_clock_arrivals [$flop getName]]
      }
    }
  }
  set median ""
  if {[llength $values] > 0} {
    set values [lsort -real $values]
    set median [lindex $values [expr {[llength $values] / 2}]]
  }
  dict set ::restitch_arrivals $name $median
  return $median
}

# nearest-neighbour order of one leaf's flops, from a point
proc ::restitch_leaf_order {flops x y} {
  set left $flops
  set ordered {}
  while {[llength $left] > 0} {
    set best 0
    set best_distance 1e30
    set index 0
    foreach flop $left {
      lassign [$flop getLocation] fx fy
      set distance [expr {abs($fx - $x) + abs($fy - $y)}]
      if {$distance < $best_distance} {
        set best $index
        set best_distance $distance
      }
      incr index
    }
    set flop [lindex $left $best]
    set left [lreplace $left $best $best]
    lappend ordered $flop
    lassign [$flop getLocation] x y
  }
  return $ordered
}

# depth-first walk of the tree from a clock port
proc ::restitch_walk {port} {
  set ::restitch_arrivals {}
  set root [[[ord::get_db_block] findBTerm $port] getNet]
  set order {}
  set stack [list $root]
  set x 0
  set y 0
  set seen {}
  while {[llength $stack] > 0} {
    set net [lindex $stack end]
    set stack [lrange $stack 0 end-1]
    if {[dict exists $seen [$net getName]]} {
      continue
    }
    dict set seen [$net getName] 1
    lassign [::restitch_children $net] nets flops
    if {[llength $flops] > 0} {
      foreach flop [::restitch_leaf_order $flops $x $y] {
        lappend order $flop
        lassign [$flop getLocation] x y
      }
    }
    # latest child first, so it goes on the stack last
    set keyed {}
    foreach child $nets {
      set arrival [::restitch_subtree_arrival $child]
      if {$arrival ne ""} {
        lappend keyed [list $arrival $child]
      }
    }
    foreach entry [lsort -real -increasing -index 0 $keyed] {
      lappend stack [lindex $entry 1]
    }
  }
  return $order
}

# the chains as they stand: the net at each head's SI pin and the scan flops
set heads {}
set scan_flops {}
foreach inst [$block getInsts] {
  if {[string match SDFH* [[$inst getMaster] getName]]} {
    lappend scan_flops $inst
  }
}
for {set k 0} {$k < 8} {incr k} {
  set gate [$block findInst scan_out_gate_$k]
  if {$gate eq "NULL"} {
    error "restitch: no scan_out_gate_$k"
  }
  # the head is the flop whose SI is reached from scan_in[k] through buffers
  set net [[$block findBTerm "scan_in\[$k\]"] getNet]
  set head ""
  for {set depth 0} {$depth < 16 && $head eq ""} {incr depth} {
    set next ""
    foreach iterm [$net getITerms] {
      if {[$iterm isOutputSignal]} {
        continue
      }
      set inst [$iterm getInst]
      if {[[$iterm getMTerm] getName] eq "SI"} {
        set head $iterm
        break
      }
      if {[regexp {^(BUF|HB)} [[$inst getMaster] getName]]} {
        set next [[$inst findITerm Y] getNet]
      }
    }
    if {$head eq ""} {
      if {$next eq ""} {
        error "restitch: no chain head behind scan_in\[$k\]"
      }
      set net $next
    }
  }
  if {$head eq ""} {
    error "restitch: no chain head behind scan_in\[$k\]"
  }
  lappend heads [$head getNet]
}

set clk_order [::restitch_walk clk]
set ring_order [::restitch_walk ring_clk]
set placed [expr {[llength $clk_order] + [llength $ring_order]}]
if {$placed != [llength $scan_flops] || [llength [lsort -unique [concat $clk_order $ring_order]]] != $placed} {
  error "restitch: the tree walk found $placed scan flops, the block has [llength $scan_flops]"
}

set chains {}
set length [expr {int(ceil([llength $clk_order] / 7.0))}]
for {set k 0} {$k < 7} {incr k} {
  lappend chains [lrange $clk_order [expr {$k * $length}] [expr {($k + 1) * $length - 1}]]
}
lappend chains $ring_order

# every SI pin leaves its net, and buffers left driving nothing go
set emptied {}
foreach inst $scan_flops {
  set iterm [$inst findITerm SI]
  set net [$iterm getNet]
  if {$net ne "NULL"} {
    $iterm disconnect
    lappend emptied $net
  }
}
# nets left without loads lose the buffers that drive them, back to the
# first net that still has a load, a port or a cell other than a buffer
proc ::restitch_sweep {nets protect} {
  set removed 0
  while {[llength $nets] > 0} {
    set net [lindex $nets 0]
    set nets [lrange $nets 1 end]
    if {[lsearch -exact $protect $net] >= 0 || [$net isSpecial] || [llength [$net getBTerms]] > 0} {
      continue
    }
    set loads 0
    set driver ""
    foreach iterm [$net getITerms] {
      if {[$iterm isOutputSignal]} {
        set driver $iterm
      } else {
        incr loads
      }
    }
    if {$loads > 0 || $driver eq ""} {
      continue
    }
    set inst [$driver getInst]
    if {![regexp {^(BUF|HB)} [[$inst getMaster] getName]]} {
      continue
    }
    set input [[$inst findITerm A] getNet]
    odb::dbInst_destroy $inst
    odb::dbNet_destroy $net
    incr removed
    if {$input ne "NULL"} {
      lappend nets $input
    }
  }
  return $removed
}
set removed [::restitch_sweep $emptied $heads]

proc ::restitch_first_stage {inst} {
  return [regexp {(sync|reset_copy)[^/]*\.chain\[0\]} [$inst getName]]
}

proc ::restitch_output_net {inst} {
  set iterm [$inst findITerm QN]
  set net [$iterm getNet]
  if {$net eq "NULL"} {
    set net [odb::dbNet_create [ord::get_db_block] "[$inst getName]_scan_out"]
    $iterm connect $net
  }
  return $net
}

set old_tails {}
for {set k 0} {$k < 8} {incr k} {
  set chain [lindex $chains $k]
  if {[llength $chain] > 1 && [::restitch_first_stage [lindex $chain end]]} {
    set chain [lreplace $chain end-1 end [lindex $chain end] [lindex $chain end-1]]
  }
  set previous [lindex $heads $k]
  foreach inst $chain {
    [$inst findITerm SI] connect $previous
    set previous [::restitch_output_net $inst]
  }
  set gate_input [[$block findInst scan_out_gate_$k] findITerm A]
  set old [$gate_input getNet]
  $gate_input disconnect
  $gate_input connect $previous
  if {$old ne "NULL" && $old ne $previous} {
    lappend old_tails $old
  }
  puts "restitch: chain $k has [llength $chain] flops, [[lindex $chain 0] getName] first"
}
incr removed [::restitch_sweep $old_tails $heads]
puts "restitch: [llength $scan_flops] scan flops stitched in tree order, $removed buffers removed"
