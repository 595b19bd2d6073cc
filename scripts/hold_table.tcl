# Hold slack of every endpoint as a table (the format of scripts/hold_hops.tcl),
# from the timing loaded in the session: ::write_hold_table PATH writes it and
# returns the count of endpoints per class and of those without a hold check.
# With several corners loaded, each slack is the worst over them. The SI
# class uses ::hold_hop_depth of flow/hooks/hold_repair.tcl, which the caller
# sources. An SI pin that traces back to neither a flop nor a port is an error.

proc ::clock_arrival {inst property} {
  set pin [get_pins -quiet [$inst getName]/CLK]
  if {$pin eq ""} {
    return ""
  }
  set arrival [get_property $pin $property]
  if {![string is double -strict $arrival] || abs($arrival) > 1e9} {
    return ""
  }
  return $arrival
}

# the driver of a net, through buffers and inverters back to a flop or a port
proc ::trace_back {net} {
  set hold 0
  set other 0
  for {set depth 0} {$depth < 64} {incr depth} {
    foreach bterm [$net getBTerms] {
      return [list port [$bterm getName] $hold $other]
    }
    set driver [$net getFirstOutput]
    if {$driver eq "NULL"} {
      return [list none "" $hold $other]
    }
    set inst [$driver getInst]
    set master [[$inst getMaster] getName]
    if {[regexp {^(SDF|DFF|ASYNC_DFF)} $master]} {
      return [list flop $inst $hold $other]
    }
    if {![regexp {^(BUF|HB|INV)} $master]} {
      return [list logic $inst $hold $other]
    }
    if {[regexp {(^|/)hold\d+$} [$inst getName]]} {
      incr hold
    } else {
      incr other
    }
    set net [[$inst findITerm A] getNet]
  }
  return [list none "" $hold $other]
}

proc ::slack_of {pin} {
  set slack [get_property $pin slack_min]
  if {![string is double -strict $slack] || abs($slack) > 1e9} {
    return ""
  }
  return $slack
}

proc ::write_hold_table {path} {
  set dbu [[ord::get_db_block] getDbUnitsPerMicron]
  set out [open $path w]
  puts $out [join {class endpoint slack_ps launch capture launch_clk_ps capture_clk_ps hold_buffers other_buffers same_leaf distance_um tree_depth} "\t"]
  set counts {}
  set unslacked 0
  foreach pin [all_registers -data_pins] {
    set name [get_full_name $pin]
    set slack [::slack_of $pin]
    if {$slack eq ""} {
      incr unslacked
      continue
    }
    set iterm [sta::sta_to_db_pin $pin]
    set inst [$iterm getInst]
    set master [$inst getMaster]
    if {[$master isBlock]} {
      puts $out [join [list macro $name [format %.2f $slack] - - - - - - - - -] "\t"]
      dict incr counts macro
      continue
    }
    if {[[$iterm getMTerm] getName] ne "SI"} {
      puts $out [join [list func $name [format %.2f $slack] - - - - - - - - -] "\t"]
      dict incr counts func
      continue
    }
    lassign [::trace_back [$iterm getNet]] kind launch hold other
    if {$kind eq "flop"} {
      set launch_clk [::clock_arrival $launch arrival_max_rise]
      set capture_clk [::clock_arrival $inst arrival_max_rise]
      set same [expr {[[$launch findITerm CLK] getNet] eq [[$inst findITerm CLK] getNet]}]
      lassign [$launch getLocation] x0 y0
      lassign [$inst getLocation] x1 y1
      set distance [format %.2f [expr {(abs($x1 - $x0) + abs($y1 - $y0)) / double($dbu)}]]
      set launch_name [$launch getName]
      set launch_clk [expr {$launch_clk eq "" ? "-" : [format %.2f $launch_clk]}]
    } elseif {$kind eq "port"} {
      set launch_name $launch
      set launch_clk -
      set capture_clk [::clock_arrival $inst arrival_max_rise]
      set same -
      set distance -
    } else {
      close $out
      error "hold table: SI pin $name traces back to $kind"
    }
    set capture_clk [expr {$capture_clk eq "" ? "-" : [format %.2f $capture_clk]}]
    puts $out [join [list SI $name [format %.2f $slack] $launch_name [$inst getName] $launch_clk $capture_clk $hold $other $same $distance [::hold_hop_depth $iterm]] "\t"]
    dict incr counts SI
  }
  foreach port [all_outputs] {
    set slack [::slack_of $port]
    if {$slack eq ""} {
      incr unslacked
      continue
    }
    puts $out [join [list port [get_full_name $port] [format %.2f $slack] - - - - - - - - -] "\t"]
    dict incr counts port
  }
  close $out
  foreach class {SI func macro port} {
    if {![dict exists $counts $class]} {
      dict set counts $class 0
    }
  }
  dict set counts unslacked $unslacked
  return $counts
}
