# sram clock pins
# An SRAM clock pin loads 25 fF, as much as some fifty register clock pins.
# Hung on leaf nets, the nine pins came 16 to 52 ps after the median
# register, so each SRAM gets a buffer of its own beside the pin. It is fed
# from the nearest net that drives leaf buffers of the branch it came from.
set block [ord::get_db_block]
set db [ord::get_db]
set dbu [$block getDbUnitsPerMicron]

proc ::leaf_parents {root} {
  set parents {}
  set queue [list $root]
  while {[llength $queue] > 0} {
    set net [lindex $queue 0]
    set queue [lrange $queue 1 end]
    foreach iterm [$net getITerms] {
      if {[$iterm isOutputSignal]} {
        continue
      }
      set inst [$iterm getInst]
      if {![regexp {^(BUF|INV|CKINV|HB)} [[$inst getMaster] getName]]} {
        continue
      }
      foreach output [$inst getITerms] {
        if {![$output isOutputSignal] || [$output getNet] eq "NULL"} {
          continue
        }
        set child [$output getNet]
        lappend queue $child
        foreach load [$child getITerms] {
          set mterm [$load getMTerm]
          if {[$mterm getName] eq "CLK" && ![string match ICG* [[$mterm getMaster] getName]]} {
            lappend parents $net
            break
          }
        }
      }
    }
  }
  return [lsort -unique $parents]
}

proc ::net_distance {net x y} {
  set best 1e30
  foreach iterm [$net getITerms] {
    lassign [[$iterm getInst] getLocation] inst_x inst_y
    set best [expr {min($best, abs($inst_x - $x) + abs($inst_y - $y))}]
  }
  return $best
}

set sram_buffer [$db findMaster BUFx12_ASAP7_75t_SL]
set index 0
foreach entry $::sram_clocks {
  lassign $entry name root_name
  set inst [$block findInst $name]
  set iterm [$inst findITerm clk]
  lassign [$iterm getAvgXY] found pin_x pin_y
  set best [$block findNet $root_name]
  set best_distance 1e30
  foreach net [::leaf_parents $best] {
    set distance [::net_distance $net $pin_x $pin_y]
    if {$distance < $best_distance} {
      set best $net
      set best_distance $distance
    }
  }

  # the buffer stands just outside the macro edge nearest the pin
  set box [$inst getBBox]
  set gap [expr {round(1.0 * $dbu)}]
  set edges [list \
    [list [expr {[$box xMax] - $pin_x}] [expr {[$box xMax] + $gap}] $pin_y] \
    [list [expr {$pin_x - [$box xMin]}] [expr {[$box xMin] - 3 * $gap}] $pin_y] \
    [list [expr {[$box yMax] - $pin_y}] $pin_x [expr {[$box yMax] + $gap}]] \
    [list [expr {$pin_y - [$box yMin]}] $pin_x [expr {[$box yMin] - 2 * $gap}]]]
  lassign [lindex [lsort -real -index 0 $edges] 0] edge_distance x y
  set buffer [odb::dbInst_create $block $sram_buffer clkbuf_sram_$index]
  set net [odb::dbNet_create $block clknet_sram_$index]
  $net setSigType CLOCK
  [$buffer findITerm A] connect $best
  [$buffer findITerm Y] connect $net
  $iterm connect $net
  $buffer setLocation $x $y
  $buffer setPlacementStatus PLACED
  puts "cts: $name clock by clkbuf_sram_$index from [$best getName]"
  incr index
}
global_connect
detailed_placement

# tree arrivals
# The port budgets count from the mean arrival at the registers, which is
# only known once the tree is built, so the SDC is read again first.
set ::clock_tree_built 1
read_sdc $::env(FUNC_SDC)
estimate_parasitics -placement
report_clock_skew

# sram clock latency
# An SRAM whose inputs have under 50 ps of setup slack while its outputs
# have over 150 ps takes a BUFx4, which clocks it about 18 ps later. The
# ce_in paths of the counter banks need it.
set late_buffer [$db findMaster BUFx4_ASAP7_75t_SL]
foreach entry $::sram_clocks {
  set name [lindex $entry 0]
  set cell [get_cells $name]
  set input_slack 1e30
  foreach pin [get_pins -of_objects $cell -filter "direction == input"] {
    set slack [get_property $pin slack_max]
    if {[string is double -strict $slack]} {
      set input_slack [expr {min($input_slack, $slack)}]
    }
  }
  set output_slack 1e30
  foreach pin [get_pins -of_objects $cell -filter "direction == output"] {
    set slack [get_property $pin slack_max]
    if {[string is double -strict $slack]} {
      set output_slack [expr {min($output_slack, $slack)}]
    }
  }
  if {$input_slack < 50 && $output_slack > 150} {
    set driver [[[$block findInst $name] findITerm clk] getNet]
    [[$driver getFirstOutput] getInst] swapMaster $late_buffer
    puts [format "cts: %s clocked late, input slack %.1f ps, output slack %.1f ps" $name $input_slack $output_slack]
  }
}
estimate_parasitics -placement

proc ::late_arrival {pin} {
  set arrival [get_property $pin arrival_max_rise]
  if {![string is double -strict $arrival] || abs($arrival) > 1e9} {
    return ""
  }
  return $arrival
}

proc ::median {values} {
  set values [lsort -real $values]
  return [lindex $values [expr {[llength $values] / 2}]]
}

proc ::tree_arrivals {} {
  set sink_arrivals {}
  set gate_arrivals {}
  set leaf_arrivals {}
  foreach pin [all_registers -clock_pins] {
    set arrival [::late_arrival $pin]
    set iterm [sta::sta_to_db_pin $pin]
    if {$arrival eq "" || $iterm eq "NULL"} {
      continue
    }
    set master [[$iterm getInst] getMaster]
    if {[$master isBlock] || [string match ICG* [$master getName]]} {
      continue
    }
    lappend sink_arrivals $arrival
    set net [$iterm getNet]
    set driver [$net getFirstOutput]
    if {$driver eq "NULL"} {
      continue
    }
    dict lappend leaf_arrivals [[$driver getInst] getName] $arrival
    while {$driver ne "NULL" && ![string match ICG* [[[$driver getInst] getMaster] getName]]} {
      set input [[$driver getInst] findITerm A]
      if {$input eq "NULL"} {
        set driver NULL
        break
      }
      set driver [[$input getNet] getFirstOutput]
    }
    if {$driver ne "NULL"} {
      dict lappend gate_arrivals [[$driver getInst] getName] $arrival
    }
  }
  return [list [::median $sink_arrivals] $gate_arrivals $leaf_arrivals]
}

# branch balance
# The tree builder balances the gated branches against the free one with
# delay buffers ahead of the gates, but only coarsely. A gated branch whose
# median arrival lies more than 12 ps after that of all sinks loses its own
# delay buffer, about 24 ps.
lassign [::tree_arrivals] reference gate_arrivals leaf_arrivals
puts [format "cts: median sink arrival %.1f ps" $reference]

dict for {gate arrivals} $gate_arrivals {
  set median [::median $arrivals]
  set clock_input [[$block findInst $gate] findITerm CLK]
  set delay [[$clock_input getNet] getFirstOutput]
  if {$median - $reference <= 12 || $delay eq "NULL"} {
    continue
  }
  set delay_inst [$delay getInst]
  if {![string match BUF* [[$delay_inst getMaster] getName]] || [llength [[$delay getNet] getITerms]] != 2} {
    continue
  }
  set upstream [[$delay_inst findITerm A] getNet]
  set private [$delay getNet]
  $clock_input disconnect
  odb::dbInst_destroy $delay_inst
  odb::dbNet_destroy $private
  $clock_input connect $upstream
  puts [format "cts: %s median %.1f ps, delay buffer taken out" $gate $median]
}

# leaf trim
# A leaf more than 15 ps late, mostly one at the end of a long wire, moves up
# to the input net of its parent, unless the parent's own delay would then
# make it early. Other late leaves take the strongest buffer and early ones
# the weakest. The SRAM buffers are left as they are.
estimate_parasitics -placement
lassign [::tree_arrivals] reference gate_arrivals leaf_arrivals

set moved {}
dict for {leaf arrivals} $leaf_arrivals {
  set latest [tcl::mathfunc::max {*}$arrivals]
  set inst [$block findInst $leaf]
  set input [$inst findITerm A]
  if {$latest - $reference <= 15 || $input eq "NULL"} {
    continue
  }
  set parent_output [[$input getNet] getFirstOutput]
  if {$parent_output eq "NULL"} {
    continue
  }
  set parent [$parent_output getInst]
  set parent_input [$parent findITerm A]
  if {![string match BUF* [[$parent getMaster] getName]] || $parent_input eq "NULL"} {
    continue
  }
  set stage [expr {[::late_arrival [get_pins [$parent getName]/Y]] - [::late_arrival [get_pins [$parent getName]/A]]}]
  if {$latest - $stage < $reference - 20} {
    continue
  }
  set upstream [$parent_input getNet]
  $input disconnect
  $input connect $upstream
  lappend moved $leaf
  if {[llength [[$parent_output getNet] getITerms]] == 1} {
    set orphan [$parent_output getNet]
    $parent_input disconnect
    odb::dbInst_destroy $parent
    odb::dbNet_destroy $orphan
  }
}
puts "cts: [llength $moved] late leaves moved up a level"

set strong [$db findMaster BUFx12_ASAP7_75t_SL]
set weak [$db findMaster BUFx4_ASAP7_75t_SL]
set upsized 0
set downsized 0
dict for {leaf arrivals} $leaf_arrivals {
  set inst [$block findInst $leaf]
  if {$leaf in $moved || ![string match BUF* [[$inst getMaster] getName]]} {
    continue
  }
  set latest [tcl::mathfunc::max {*}$arrivals]
  set earliest [tcl::mathfunc::min {*}$arrivals]
  if {$latest - $reference > 18 && [$inst getMaster] ne $strong} {
    $inst swapMaster $strong
    incr upsized
  } elseif {$reference - $earliest > 14 && [$inst getMaster] ne $weak} {
    $inst swapMaster $weak
    incr downsized
  }
}
puts "cts: $upsized late leaves upsized, $downsized early leaves downsized"
estimate_parasitics -placement
report_clock_skew

# scan chains in the tree's order, before any hold repair
source [file join [file dirname [info script]] scan_restitch.tcl]

# port budgets from the finished tree
# The SDC's port budgets count from the clock pin of the register nearest
# the mean arrival, chosen when the SDC is read. It was read above, before
# the SRAM clock buffers, the branch balance and the leaf trim moved the
# arrivals; read again here, the pin is chosen on the finished tree, as
# sign-off chooses it on the routed one, and each port delay is set anew.
# The later stages keep that pin in the SDC that they write.
read_sdc $::env(FUNC_SDC)
estimate_parasitics -placement

# timing repair against the built tree
# The Vt swap by slack would also take clock buffers to LVT, each by its own
# slack, which spread the tree by 15 ps. They get their masters back after it.
set tree_cells {}
foreach inst [$block getInsts] {
  foreach iterm [$inst getITerms] {
    if {[$iterm isOutputSignal] && [$iterm getNet] ne "NULL" && [[$iterm getNet] getSigType] eq "CLOCK"} {
      lappend tree_cells $inst [$inst getMaster]
      break
    }
  }
}
source [file join [file dirname [info script]] vt_recover.tcl]
foreach {inst master} $tree_cells {
  if {[$inst getMaster] ne $master} {
    $inst swapMaster $master
  }
}
estimate_parasitics -placement
repair_timing_helper
source [file join [file dirname [info script]] hold_repair.tcl]
::repair_hold_classes
detailed_placement
check_placement -verbose
