# Worst slew at the loads of every signal net as a table (the format of
# scripts/net_slews.tcl), from the timing loaded in the session:
# ::write_slew_table PATH writes it and returns a sentence of counts. With
# several corners loaded, each slew is the worst over them.
proc ::write_slew_table {path} {
  set out [open $path w]
  set written 0
  set skipped(clock) 0
  set skipped(driver) 0
  set skipped(loads) 0
  foreach dbnet [[ord::get_db_block] getNets] {
    if {[$dbnet getSigType] in {POWER GROUND}} {
      continue
    }
    if {[$dbnet getSigType] eq "CLOCK"} {
      incr skipped(clock)
      continue
    }
    set driver ""
    set loads {}
    foreach iterm [$dbnet getITerms] {
      set name "[[$iterm getInst] getName]/[[$iterm getMTerm] getName]"
      if {[$iterm isOutputSignal]} {
        set driver [[[$iterm getInst] getMaster] getName]
      } elseif {[$iterm isInputSignal]} {
        lappend loads $name
      }
    }
    foreach bterm [$dbnet getBTerms] {
      if {[$bterm getIoType] eq "INPUT"} {
        set driver PORT
      } else {
        lappend loads [$bterm getName]
      }
    }
    if {$driver eq ""} {
      incr skipped(driver)
      continue
    }
    if {$loads eq {}} {
      incr skipped(loads)
      continue
    }
    set worst 0.0
    set pins [get_pins -quiet -of_objects [get_nets [$dbnet getName]] -filter "direction == input"]
    set to_clock 0
    foreach pin $pins {
      if {[get_property $pin is_register_clock]} {
        set to_clock 1
      }
      set slew [get_property $pin slew_max]
      if {$slew > $worst} {
        set worst $slew
      }
    }
    # a net into register clock pins (a clock net of another kind) is left out
    if {$to_clock} {
      incr skipped(clock)
      continue
    }
    puts $out [format "%s\t%s\t%s\t%.2f" [$dbnet getName] $driver [join [lsort $loads] ,] $worst]
    incr written
  }
  close $out
  return "$written nets written, left out: $skipped(clock) clock, $skipped(driver) without a driver, $skipped(loads) without loads"
}
