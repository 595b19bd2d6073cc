# Hold buffers of a database by what they drive.
# A hold buffer is an instance that the timing repair named hold<N>. Its
# class is found at the end of its run of hold buffers: SI (the SI pin of a
# scan flop), func (any other pin of a register, clock gate or logic cell),
# macro (an SRAM pin) or port (an output port). A run that ends on more than
# one kind takes the kinds joined by '+'. Sourced by hold_buffers.tcl and
# power.tcl.

proc ::is_hold_buffer {inst} {
  return [regexp {(^|/)hold\d+$} [$inst getName]]
}

# kinds of the sinks behind one hold buffer
proc ::hold_sink_kinds {inst} {
  set kinds {}
  set queue [list $inst]
  set seen {}
  while {[llength $queue] > 0} {
    set current [lindex $queue 0]
    set queue [lrange $queue 1 end]
    if {[dict exists $seen [$current getName]]} {
      continue
    }
    dict set seen [$current getName] 1
    set output ""
    foreach iterm [$current getITerms] {
      if {[$iterm isOutputSignal]} {
        set output $iterm
      }
    }
    if {$output eq "" || [$output getNet] eq "NULL"} {
      dict set kinds none 1
      continue
    }
    set net [$output getNet]
    foreach bterm [$net getBTerms] {
      dict set kinds port 1
    }
    foreach iterm [$net getITerms] {
      if {[$iterm isOutputSignal]} {
        continue
      }
      set load [$iterm getInst]
      if {[::is_hold_buffer $load]} {
        lappend queue $load
      } elseif {[[$load getMaster] isBlock]} {
        dict set kinds macro 1
      } elseif {[[$iterm getMTerm] getName] eq "SI"} {
        dict set kinds SI 1
      } else {
        dict set kinds func 1
      }
    }
  }
  return [join [lsort [dict keys $kinds]] +]
}

# dict: instance name -> class, for every hold buffer of the block
proc ::hold_classes {block} {
  set classes {}
  foreach inst [$block getInsts] {
    if {[::is_hold_buffer $inst]} {
      dict set classes [$inst getName] [::hold_sink_kinds $inst]
    }
  }
  return $classes
}
