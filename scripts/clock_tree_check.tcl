set root [file normalize [file join [file dirname [info script]] ..]]

proc setting {name default} {
  if {[info exists ::env($name)] && $::env($name) ne ""} {
    return $::env($name)
  }
  return $default
}

proc verdict {passed failed} {
  puts "$passed passed, $failed failed"
  exit [expr {$failed > 0}]
}

# limits in ps
set insertion_limit [setting CLOCK_INSERTION_LIMIT 350]
set skew_limit [setting CLOCK_SKEW_LIMIT 80]
set insertion_target [setting CLOCK_INSERTION_TARGET 320]
set skew_target [setting CLOCK_SKEW_TARGET 60]
set modes [setting CLOCK_MODES "func=$root/flow/ide_tx_func.sdc shift=$root/flow/ide_tx_shift.sdc"]

# Each mode and corner runs in a session of its own. The pin properties give
# the worst over every loaded corner, and OpenSTA cannot drop one SDC for
# another within a session.
if {![info exists ::env(CLOCK_SESSION)]} {
  set odb [setting ODB ""]
  if {$odb eq "" || ![file exists $odb]} {
    puts "FAIL no database, set ODB to a database after clock-tree synthesis"
    verdict 0 1
  }
  set build [setting CLOCK_BUILD [file join $root build clock_check]]
  file mkdir $build
  set passed 0
  set failed 0
  foreach entry $modes {
    lassign [split $entry =] mode sdc
    foreach corner {slow fast} {
      set log [file join $build $mode.$corner.log]
      set ::env(CLOCK_SESSION) "$mode $corner $sdc"
      catch {exec openroad -no_init -no_splash -exit [file normalize [info script]] >$log 2>@1}
      unset ::env(CLOCK_SESSION)
      set summary 0
      set channel [open $log]
      while {[gets $channel line] >= 0} {
        if {[regexp {^PASS } $line]} {
          incr passed
        } elseif {[regexp {^FAIL } $line]} {
          incr failed
        } elseif {[regexp {^\d+ passed, \d+ failed$} $line]} {
          set summary 1
          continue
        } elseif {![regexp {^    } $line]} {
          continue
        }
        puts $line
      }
      close $channel
      if {!$summary} {
        puts "FAIL $mode $corner: session ended without its results, see $log"
        incr failed
      }
    }
  }
  verdict $passed $failed
}

lassign $::env(CLOCK_SESSION) mode corner sdc
set label "$mode $corner"
set passed 0
set failed 0
proc check {ok text} {
  upvar passed passed failed failed
  if {$ok} {
    puts "PASS $text"
    incr passed
  } else {
    puts "FAIL $text"
    incr failed
  }
}

# libraries of the corner, as the flow reads them
set platform [setting PLATFORM_DIR [file join [setting FLOW_HOME /opt/orfs/flow] platforms asap7]]
set library [file join $platform lib NLDM]
set tag [dict get {slow SS fast FF} $corner]
foreach vt {L R SL} {
  foreach name [list AO_${vt}VT_${tag}_nldm_211120.lib.gz INVBUF_${vt}VT_${tag}_nldm_220122.lib.gz \
      OA_${vt}VT_${tag}_nldm_211120.lib.gz SEQ_${vt}VT_${tag}_nldm_220123.lib \
      SIMPLE_${vt}VT_${tag}_nldm_211120.lib.gz] {
    read_liberty [file join $library asap7sc7p5t_$name]
  }
}
foreach macro {fakeram_256x128 fakeram_256x64 fakeram7_128x64} {
  read_liberty [file join $library $macro.lib]
}

read_db [setting ODB ""]
read_sdc $sdc
set channel [open $sdc]
set constraints [read $channel]
close $channel

# OpenSTA passes no rising edge through an ICG whose SE is held at 1, which
# would leave every gated branch unclocked in shift mode. The case on scan_en
# is lifted for the measurement, because the CLK to GCLK arc is the same.
if {[regexp -line {^\s*set_case_analysis\s+1\s+\[get_ports\s+scan_en\]} $constraints]} {
  unset_case_analysis [get_ports scan_en]
  puts "    $label: case analysis on scan_en lifted for the clock gates"
}
set_propagated_clock [all_clocks]

# parasitics
# The clock wires are estimated on M5, as the flow estimates them for the tree.
source [file join $platform setRC.tcl]
set_wire_rc -clock -layer M5
set spef [setting CLOCK_SPEF_[string toupper $corner] ""]
if {$spef ne ""} {
  read_spef $spef
  set parasitics "SPEF [file tail $spef]"
} else {
  estimate_parasitics -placement
  set parasitics "placement estimate"
}

# sinks of clk
set block [ord::get_db_block]
set sinks {}
foreach pin [all_registers -clock_pins] {
  if {![string match ICG* [get_property [get_cells -of_objects $pin] ref_name]]} {
    lappend sinks $pin
  }
}
set macro_masters {}
foreach inst [$block getInsts] {
  if {[[$inst getMaster] isBlock]} {
    lappend macro_masters [[$inst getMaster] getName]
  }
}
foreach master [lsort -unique $macro_masters] {
  foreach pin [get_pins -quiet -of_objects [get_cells -quiet -filter "ref_name == $master"] -filter "lib_pin_name == clk"] {
    if {[lsearch -exact $sinks $pin] < 0} {
      lappend sinks $pin
    }
  }
}

set clk_sinks {}
set unclocked {}
set registers 0
set macros 0
foreach pin $sinks {
  set clocks {}
  foreach clock [get_property $pin clocks] {
    lappend clocks [get_name $clock]
  }
  if {"clk" in $clocks} {
    lappend clk_sinks $pin
    if {[[[ord::get_db] findMaster [get_property [get_cells -of_objects $pin] ref_name]] isBlock]} {
      incr macros
    } else {
      incr registers
    }
  } elseif {"ring_clk" ni $clocks} {
    lappend unclocked [get_full_name $pin]
  }
}
set expected_macros [llength $macro_masters]

# late arrivals of the rising edge, earliest first
proc arrivals {pins unclocked_name} {
  upvar $unclocked_name unclocked
  set found {}
  foreach pin $pins {
    set arrival [get_property $pin arrival_max_rise]
    if {![string is double -strict $arrival] || abs($arrival) > 1e9} {
      lappend unclocked [get_full_name $pin]
    } else {
      lappend found [list $arrival [get_full_name $pin]]
    }
  }
  return [lsort -real -index 0 $found]
}

set arrivals [arrivals $clk_sinks unclocked]
set unclocked [lsort -unique $unclocked]
puts "    $label: [llength $arrivals] clk sinks ($registers registers, $macros SRAM clock pins), $parasitics"
check [expr {[llength $unclocked] == 0}] "$label: [llength $unclocked] sinks without a clock edge[expr {[llength $unclocked] ? ", such as [lindex $unclocked 0]" : ""}]"
check [expr {$expected_macros > 0 && $macros == $expected_macros}] "$label: $macros of $expected_macros SRAM clock pins reached by clk"
if {[llength $arrivals] == 0} {
  verdict $passed [expr {$failed + 1}]
}

# insertion delay and skew
# Both are judged on late arrivals with the SDC's derates. The figures
# without derates are printed for comparison with the tree builder's reports.
lassign [lindex $arrivals 0] earliest first
lassign [lindex $arrivals end] insertion last
set skew [expr {$insertion - $earliest}]
puts [format "    %s: insertion %.1f ps at %s" $label $insertion $last]
puts [format "    %s: earliest %.1f ps at %s" $label $earliest $first]

unset_timing_derate
set plain [arrivals $clk_sinks ignored]
set plain_insertion [lindex $plain end 0]
puts [format "    %s: without derates, insertion %.1f ps, skew %.1f ps" \
  $label $plain_insertion [expr {$plain_insertion - [lindex $plain 0 0]}]]

check [expr {$insertion <= $insertion_limit}] [format "%s: insertion %.1f ps, limit %s ps, target %s ps %s" \
  $label $insertion $insertion_limit $insertion_target [expr {$insertion <= $insertion_target ? "met" : "missed"}]]
check [expr {$skew <= $skew_limit}] [format "%s: skew %.1f ps, limit %s ps, target %s ps %s" \
  $label $skew $skew_limit $skew_target [expr {$skew <= $skew_target ? "met" : "missed"}]]

# clock-path slew
set limit ""
regexp -line {^\s*set_max_transition\s+([0-9.]+)\s.*-clock_path} $constraints -> limit
if {$limit eq ""} {
  puts "    $label: no set_max_transition -clock_path in [file tail $sdc], clock slew not checked"
  verdict $passed $failed
}

set nets [get_nets [[[$block findBTerm clk] getNet] getName]]
set tree_pins {}
for {set index 0} {$index < [llength $nets]} {incr index} {
  foreach pin [get_pins -of_objects [lindex $nets $index]] {
    lappend tree_pins $pin
    set cell [get_cells -of_objects $pin]
    if {[get_property $pin direction] ne "input" || ![regexp {^(BUF|INV|CKINV|HB|ICG)} [get_property $cell ref_name]]} {
      continue
    }
    foreach output [get_pins -of_objects $cell -filter "direction == output"] {
      set net [get_nets -quiet -of_objects $output]
      if {[llength $net] && [lsearch -exact $nets $net] < 0} {
        lappend nets $net
      }
    }
  }
}
set over {}
set worst 0.0
foreach pin $tree_pins {
  set slew [get_property $pin slew_max]
  set worst [expr {max($worst, $slew)}]
  if {$slew > $limit} {
    lappend over [format "%s %.1f ps" [get_full_name $pin] $slew]
  }
}
check [expr {[llength $over] == 0}] [format "%s: clock slew %.1f ps worst over %d tree pins, limit %s ps%s" \
  $label $worst [llength $tree_pins] $limit [expr {[llength $over] ? ", [llength $over] over, such as [lindex $over 0]" : ""}]]
verdict $passed $failed
