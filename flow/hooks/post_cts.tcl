# sram clock pins
# Each SRAM clock pin joins the nearest leaf net of the branch it came from,
# where the tree builder left register clock pins.
set block [ord::get_db_block]

proc ::leaf_nets {root} {
  set leaves {}
  set queue [list $root]
  while {[llength $queue] > 0} {
    set net [lindex $queue 0]
    set queue [lrange $queue 1 end]
    set registers 0
    foreach iterm [$net getITerms] {
      if {[$iterm isOutputSignal]} {
        continue
      }
      set inst [$iterm getInst]
      set master [[$inst getMaster] getName]
      if {[regexp {^(BUF|INV|CKINV|HB)} $master]} {
        foreach output [$inst getITerms] {
          if {[$output isOutputSignal] && [$output getNet] ne "NULL"} {
            lappend queue [$output getNet]
          }
        }
      } elseif {[$iterm getMTerm] ne "NULL" && [[$iterm getMTerm] getName] eq "CLK" && ![string match ICG* $master]} {
        set registers 1
      }
    }
    if {$registers} {
      lappend leaves $net
    }
  }
  return $leaves
}

proc ::driver_location {net} {
  foreach iterm [$net getITerms] {
    if {[$iterm isOutputSignal]} {
      return [[$iterm getInst] getLocation]
    }
  }
  return {}
}

foreach entry $::sram_clocks {
  lassign $entry name root_name
  set inst [$block findInst $name]
  set iterm [$inst findITerm clk]
  lassign [$iterm getAvgXY] found pin_x pin_y
  set best ""
  set best_distance 1e30
  foreach net [::leaf_nets [$block findNet $root_name]] {
    set location [::driver_location $net]
    if {$location eq ""} {
      continue
    }
    lassign $location x y
    set distance [expr {abs($x - $pin_x) + abs($y - $pin_y)}]
    if {$distance < $best_distance} {
      set best $net
      set best_distance $distance
    }
  }
  if {$best eq ""} {
    set best [$block findNet $root_name]
  }
  $iterm connect $best
  puts "cts: $name clock on [$best getName]"
}

# timing repair against the built tree
# The port budgets count from the mean arrival at the registers, which is
# only known once the tree is built, so the SDC is read again first.
set ::clock_tree_built 1
read_sdc $::env(FUNC_SDC)
estimate_parasitics -placement
report_clock_skew
source [file join [file dirname [info script]] vt_recover.tcl]
estimate_parasitics -placement
repair_timing_helper
detailed_placement
check_placement -verbose
