# Vt trim of the routed clk tree. Leaf buffers whose sinks arrive more than
# TRIM_SKEW (72 ps) before the latest clk sink at SS, late arrivals with the
# SDC's derates as the clock check reads them, are taken from SLVT to LVT,
# then to RVT, in up to four rounds. The Vt twins share their footprint and
# pins, so no wire changes. The counter banks are clocked late on purpose
# (post_cts.tcl), so the early side is moved rather than the late one.
# A swap is taken back where it leaves a hold slack under TRIM_HOLD_GUARD
# (5 ps) at its sinks' inputs, a setup slack under TRIM_SETUP_GUARD (25 ps)
# at their outputs, a sink after the latest one, or the setup slack of the
# round path or the GHASH loop under both TRIM_RESERVE_GUARD (58 ps) and its
# value before the trim.
set platform [file join $::env(FLOW_HOME) platforms asap7]
set library [file join $platform lib NLDM]
set trim_skew [expr {[info exists ::env(TRIM_SKEW)] ? $::env(TRIM_SKEW) : 72.0}]
set hold_guard [expr {[info exists ::env(TRIM_HOLD_GUARD)] ? $::env(TRIM_HOLD_GUARD) : 5.0}]
set setup_guard [expr {[info exists ::env(TRIM_SETUP_GUARD)] ? $::env(TRIM_SETUP_GUARD) : 25.0}]
set reserve_guard [expr {[info exists ::env(TRIM_RESERVE_GUARD)] ? $::env(TRIM_RESERVE_GUARD) : 58.0}]

# The swaps are chosen in one session, on extracted parasitics, and applied
# in a second one to the router's database, so that the database that the
# finish stage reads carries no extraction. TRIM_SWAPS names the list.
if {[info exists ::env(TRIM_APPLY)]} {
  read_db $::env(TRIM_IN)
  set db [ord::get_db]
  set block [ord::get_db_block]
  set channel [open $::env(TRIM_SWAPS)]
  set applied 0
  while {[gets $channel line] >= 0} {
    if {[regexp {^\s*(#|$)} $line]} {
      continue
    }
    if {[llength $line] != 3} {
      puts "trim: unparsed line: $line"
      exit 1
    }
    lassign $line name from to
    set inst [$block findInst $name]
    if {$inst eq "NULL" || [[$inst getMaster] getName] ne $from || [$db findMaster $to] eq "NULL"} {
      puts "trim: cannot swap $name from $from to $to"
      exit 1
    }
    $inst swapMaster [$db findMaster $to]
    incr applied
  }
  close $channel
  puts "trim: $applied swaps applied"
  write_db $::env(TRIM_OUT)
  exit
}

# corners
define_corners slow fast
foreach {corner tag} {slow SS fast FF} {
  foreach vt {L R SL} {
    foreach name [list AO_${vt}VT_${tag}_nldm_211120.lib.gz INVBUF_${vt}VT_${tag}_nldm_220122.lib.gz \
        OA_${vt}VT_${tag}_nldm_211120.lib.gz SEQ_${vt}VT_${tag}_nldm_220123.lib \
        SIMPLE_${vt}VT_${tag}_nldm_211120.lib.gz] {
      read_liberty -corner $corner [file join $library asap7sc7p5t_$name]
    }
  }
  foreach macro {fakeram_256x128 fakeram_256x64 fakeram7_128x64} {
    read_liberty -corner $corner [file join $library $macro.lib]
  }
}

read_db $::env(TRIM_IN)
set ::clock_tree_built 1
read_sdc $::env(FUNC_SDC)
set_propagated_clock [all_clocks]

# parasitics
define_process_corner -ext_model_index 0 X
extract_parasitics -ext_model_file $::env(RCX_RULES)
set spef [file rootname $::env(TRIM_OUT)].spef
write_spef $spef
read_spef -corner slow $spef
read_spef -corner fast $spef

# clk sinks and their drivers
set db [ord::get_db]
set block [ord::get_db_block]
set sinks {}
foreach pin [all_registers -clock_pins] {
  if {![string match ICG* [get_property [get_cells -of_objects $pin] ref_name]]} {
    lappend sinks $pin
  }
}
foreach inst [$block getInsts] {
  if {[[$inst getMaster] isBlock]} {
    set pin [get_pins [$inst getName]/clk]
    if {[lsearch -exact $sinks $pin] < 0} {
      lappend sinks $pin
    }
  }
}
set clk_sinks {}
foreach pin $sinks {
  set clocks {}
  foreach clock [get_property $pin clocks] {
    lappend clocks [get_name $clock]
  }
  if {"clk" in $clocks} {
    lappend clk_sinks $pin
  }
}

proc arrival {pin} {
  set value [get_property $pin arrival_max_rise]
  if {![string is double -strict $value] || abs($value) > 1e9} {
    return ""
  }
  return $value
}

proc driver_of {pin} {
  set iterm [sta::sta_to_db_pin $pin]
  set net [$iterm getNet]
  if {$net eq "NULL"} {
    return ""
  }
  set output [$net getFirstOutput]
  if {$output eq "NULL"} {
    return ""
  }
  return [$output getInst]
}

proc arrivals {} {
  global clk_sinks
  set found {}
  foreach pin $clk_sinks {
    set value [arrival $pin]
    if {$value ne ""} {
      lappend found [list $value $pin]
    }
  }
  return [lsort -real -index 0 $found]
}

proc min_slack {cell direction property skip} {
  set worst 1e30
  foreach pin [get_pins -of_objects $cell -filter "direction == $direction"] {
    if {[get_full_name $pin] in $skip} {
      continue
    }
    set value [get_property $pin $property]
    if {[string is double -strict $value] && abs($value) < 1e9} {
      set worst [expr {min($worst, $value)}]
    }
  }
  return $worst
}

proc reserve {} {
  set worst 1e30
  foreach pattern {u_ring/g_unit*u_round/state*/D u_ghash/partial*/D} {
    set path [find_timing_paths -to [get_pins -hierarchical $pattern] -path_delay max -group_path_count 1]
    if {[llength $path]} {
      set worst [expr {min($worst, [get_property [lindex $path 0] slack])}]
    }
  }
  return $worst
}

# a leaf's sinks, found through the database's pins, whose names carry
# escapes that STA's names do not
proc leaf_sinks {inst} {
  global clk_sinks_by_iterm
  set found {}
  foreach iterm [[[$inst getFirstOutput] getNet] getITerms] {
    if {[info exists clk_sinks_by_iterm($iterm)]} {
      lappend found $clk_sinks_by_iterm($iterm)
    }
  }
  return $found
}

proc known {values} {
  set found {}
  foreach value $values {
    if {$value ne ""} {
      lappend found $value
    }
  }
  return $found
}

proc leaf_guard {inst} {
  global hold_guard setup_guard
  set hold 1e30
  set setup 1e30
  foreach pin [leaf_sinks $inst] {
    set cell [get_cells -of_objects $pin]
    set hold [expr {min($hold, [min_slack $cell input slack_min [list [get_full_name $pin]]])}]
    set setup [expr {min($setup, [min_slack $cell output slack_max {}])}]
  }
  return [list $hold $setup]
}

foreach pin $clk_sinks {
  set clk_sinks_by_iterm([sta::sta_to_db_pin $pin]) $pin
}

set ladder [dict create _SL _L _L _R]
set refused {}
set chosen {}
set swaps 0
set start [arrivals]
set latest [lindex $start end 0]
set reserve_start [reserve]
puts [format "trim: %d clk sinks, %.1f to %.1f ps at SS, skew %.1f ps, reserve %.1f ps" \
  [llength $start] [lindex $start 0 0] $latest [expr {$latest - [lindex $start 0 0]}] $reserve_start]

for {set round 1} {$round <= 4} {incr round} {
  set current [arrivals]
  set bound [expr {$latest - $trim_skew}]
  set leaves {}
  foreach entry $current {
    lassign $entry value pin
    if {$value >= $bound} {
      break
    }
    set inst [driver_of $pin]
    if {$inst eq "" || ![regexp {^BUF} [[$inst getMaster] getName]]} {
      continue
    }
    dict set leaves [$inst getName] $inst
  }
  if {[dict size $leaves] == 0} {
    break
  }
  set moved 0
  foreach name [lsort [dict keys $leaves]] {
    set inst [dict get $leaves $name]
    if {$name in $refused} {
      continue
    }
    set master [[$inst getMaster] getName]
    if {![regexp {^(.*)(_SL|_L)$} $master -> base flavour]} {
      continue
    }
    set twin [$db findMaster $base[dict get $ladder $flavour]]
    set before {}
    foreach pin [leaf_sinks $inst] {
      lappend before [arrival $pin]
    }
    $inst swapMaster $twin
    lassign [leaf_guard $inst] hold setup
    set after {}
    foreach pin [leaf_sinks $inst] {
      lappend after [arrival $pin]
    }
    set before [known $before]
    set after [known $after]
    if {[llength $before] == 0 || [llength $after] == 0} {
      $inst swapMaster [$db findMaster $master]
      lappend refused $name
      puts "trim: $name kept $master, no timed sink found"
      continue
    }
    set late [tcl::mathfunc::max {*}$after]
    set reserve_now [reserve]
    if {$hold < $hold_guard || $setup < $setup_guard || $late > $latest \
        || ($reserve_now < $reserve_guard && $reserve_now < $reserve_start)} {
      $inst swapMaster [$db findMaster $master]
      lappend refused $name
      puts [format "trim: %s kept %s, hold %.1f, setup %.1f, latest sink %.1f, reserve %.1f ps" \
        $name $master $hold $setup $late $reserve_now]
      continue
    }
    incr swaps
    incr moved
    lappend chosen [list $name $master [$twin getName]]
    puts [format "trim: %s %s to %s, sinks %.1f-%.1f to %.1f-%.1f ps, hold %.1f, setup %.1f ps" \
      $name $master [$twin getName] [tcl::mathfunc::min {*}$before] [tcl::mathfunc::max {*}$before] \
      [tcl::mathfunc::min {*}$after] $late $hold $setup]
  }
  if {$moved == 0} {
    break
  }
}

set end [arrivals]
puts [format "trim: %d swaps, %d refused; clk sinks %.1f to %.1f ps at SS, skew %.1f ps, earliest %s" \
  $swaps [llength $refused] [lindex $end 0 0] [lindex $end end 0] \
  [expr {[lindex $end end 0] - [lindex $end 0 0]}] [get_full_name [lindex $end 0 1]]]
puts [format "trim: reserve %.1f ps" [reserve]]
report_worst_slack -max
report_worst_slack -min
file delete $spef
# A leaf taken twice, SLVT to LVT to RVT, is listed once for each step.
set channel [open $::env(TRIM_SWAPS) w]
puts $channel "# clk leaf Vt swaps chosen by flow/hooks/clock_trim.tcl: instance, from, to"
foreach entry $chosen {
  puts $channel $entry
}
close $channel
