# hold repair by class of endpoint
# The route and extraction take hold slack from an endpoint by an amount
# that depends on its class (runs/scan_restitch.rst, derived from the
# released block): a scan hop between flops whose leaf drivers meet within
# two levels of the clock tree loses at most 6.8 ps, a scan hop between
# leaves further apart (or from a scan port) up to 16.9 ps, as the route
# moves their clock arrivals apart, and a functional path up to 12.4 ps.
# Each class is repaired to its own margin: HOLD_SLACK_MARGIN (near hops)
# by the flow's repair for every endpoint, then HOLD_MARGIN_FAR and
# HOLD_MARGIN_FUNC here. While one class is repaired, the others are held
# off by hold-only false paths of this session, which are taken off again
# before the stage writes its SDC; the SDC itself has none of them.

# leaf-to-root list of clock nets above a register's clock pin
proc ::hold_clock_ancestors {inst} {
  set net [[$inst findITerm CLK] getNet]
  set nets {}
  for {set depth 0} {$depth < 40 && $net ne "NULL"} {incr depth} {
    lappend nets [$net getName]
    set driver [$net getFirstOutput]
    if {$driver eq "NULL"} {
      break
    }
    set driver_inst [$driver getInst]
    set input [$driver_inst findITerm A]
    if {$input eq "NULL"} {
      set input [$driver_inst findITerm CLK]
    }
    if {$input eq "NULL"} {
      break
    }
    set net [$input getNet]
  }
  return $nets
}

# the larger number of levels from either flop's leaf net up to the first
# clock net that the two share (0 for one leaf driver), or -1 when the hop
# starts at a port or none is shared
proc ::hold_hop_depth {si_iterm} {
  set net [$si_iterm getNet]
  set launch ""
  for {set depth 0} {$depth < 64 && $net ne "NULL"} {incr depth} {
    if {[llength [$net getBTerms]] > 0} {
      break
    }
    set driver [$net getFirstOutput]
    if {$driver eq "NULL"} {
      break
    }
    set inst [$driver getInst]
    set master [[$inst getMaster] getName]
    if {[regexp {^(SDF|DFF)} $master]} {
      set launch $inst
      break
    }
    if {![regexp {^(BUF|HB)} $master]} {
      break
    }
    set net [[$inst findITerm A] getNet]
  }
  if {$launch eq ""} {
    return -1
  }
  set capture [::hold_clock_ancestors [$si_iterm getInst]]
  set launched [::hold_clock_ancestors $launch]
  for {set i 0} {$i < [llength $capture]} {incr i} {
    set j [lsearch -exact $launched [lindex $capture $i]]
    if {$j >= 0} {
      return [expr {max($i, $j)}]
    }
  }
  return -1
}

# SI pins of near and far hops, and every other hold endpoint
proc ::hold_endpoint_classes {} {
  set near {}
  set far {}
  set func {}
  foreach pin [all_registers -data_pins] {
    set iterm [sta::sta_to_db_pin $pin]
    if {$iterm eq "NULL" || [[$iterm getMTerm] getName] ne "SI"} {
      lappend func $pin
      continue
    }
    set depth [::hold_hop_depth $iterm]
    if {$depth >= 0 && $depth <= 2} {
      lappend near $pin
    } else {
      lappend far $pin
    }
  }
  foreach port [all_outputs] {
    lappend func $port
  }
  return [list $near $far $func]
}

proc ::repair_hold_classes {} {
  set near_margin $::env(HOLD_SLACK_MARGIN)
  set far_margin $::env(HOLD_MARGIN_FAR)
  set func_margin $::env(HOLD_MARGIN_FUNC)
  if {!($far_margin >= $func_margin && $func_margin >= $near_margin)} {
    error "hold margins must fall from far ($far_margin) to functional ($func_margin) to near ($near_margin)"
  }
  lassign [::hold_endpoint_classes] near far func
  puts "hold classes: [llength $near] near hops at $near_margin ps, [llength $far] far hops at $far_margin ps,\
    [llength $func] other endpoints at $func_margin ps"
  set_false_path -hold -to $near
  set_false_path -hold -to $func
  repair_timing -hold -hold_margin $far_margin -verbose
  unset_path_exceptions -hold -to $func
  repair_timing -hold -hold_margin $func_margin -verbose
  unset_path_exceptions -hold -to $near
  report_worst_slack -min
}
