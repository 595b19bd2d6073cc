set platform $::env(FLOW_HOME)/platforms/asap7
set library $platform/lib/NLDM
set kit build/eco/kit
set skip_route [expr {[info exists ::env(ECO_SKIP_ROUTE)] && $::env(ECO_SKIP_ROUTE) eq "1"}]

# the signal nets of an instance's pins, as a sorted list of pin and net
proc eco_pin_nets {inst} {
  set out {}
  foreach iterm [$inst getITerms] {
    set net [$iterm getNet]
    if {$net ne "NULL" && [$net getSigType] ni {POWER GROUND}} {
      lappend out [list [[$iterm getMTerm] getName] [$net getName]]
    }
  }
  return [lsort $out]
}

proc setting {name default} {
  if {[info exists ::env($name)] && $::env($name) ne ""} {
    return $::env($name)
  }
  return $default
}

# libraries
define_corners slow fast
foreach corner {slow fast} tag {SS FF} {
  foreach vt {L R SL} {
    foreach name [list AO_${vt}VT_${tag}_nldm_211120.lib.gz INVBUF_${vt}VT_${tag}_nldm_220122.lib.gz \
        OA_${vt}VT_${tag}_nldm_211120.lib.gz SEQ_${vt}VT_${tag}_nldm_220123.lib \
        SIMPLE_${vt}VT_${tag}_nldm_211120.lib.gz] {
      read_liberty -corner $corner $library/asap7sc7p5t_$name
    }
  }
  foreach macro {fakeram_256x128 fakeram_256x64 fakeram7_128x64} {
    read_liberty -corner $corner $library/$macro.lib
  }
}
set_thread_count [setting ECO_THREADS 4]
set frozen [setting ECO_IN build/flow/results/asap7/ide_tx/base/6_final.odb]
read_db $frozen
set block [ord::get_db_block]
set db [ord::get_db]
source $kit/setRC_updated.tcl
# The repair estimates the nets it changes from Steiner trees with the wire
# RC of set_wire_rc, which setRC_updated.tcl leaves at the platform's values.
# With ECO_WIRE_RC=1 (ECO_ROUND=kept), wire_rc_updated.tcl (eco/def_wires.py
# wire-rc) scales that capacitance by the update's change per layer, weighted
# by the frozen route's wire length. Release 1.0 estimated without it.
if {[setting ECO_WIRE_RC 0]} {
  source $kit/wire_rc_updated.tcl
}

if {$skip_route} {
  set out [setting ECO_OUT build/eco/trial/kit_eco_unrouted.odb]
  set reports [setting ECO_REPORTS build/eco/trial]
} else {
  set out [setting ECO_OUT build/flow/results/asap7/ide_tx/eco/6_1_fill.odb]
  set reports [setting ECO_REPORTS build/eco/reports]
}
set ::env(ECO_OUT) [file normalize $out]
file mkdir [file dirname $out] $reports

# constraints
set ::env(FLOW_SCAN_FREE) 1
set ::clock_tree_built 1
read_sdc [setting FUNC_SDC flow/ide_tx_func.sdc]
set_propagated_clock [all_clocks]

# banned cells
# The flow's own list (FLOW_DONT_USE) still holds, so that the repair
# reaches for no cell the flow refused.
foreach pattern [setting FLOW_DONT_USE {}] {
  set cells [get_lib_cells -quiet $pattern]
  if {[llength $cells] > 0} {
    set_dont_use $cells
  }
}
source $kit/dont_use.tcl
set banned [dict create]
set handle [open $kit/banned_cells.txt]
foreach line [split [read $handle] "\n"] {
  if {[llength $line] == 2 && [string index $line 0] ne "#"} {
    dict set banned [lindex $line 0] [lindex $line 1]
  }
}
close $handle
if {[dict size $banned] == 0} {
  error "no banned cells in $kit/banned_cells.txt"
}

# timing reports
proc worst {delay scene args} {
  set paths [find_timing_paths -path_delay $delay -scenes $scene -sort_by_slack -group_path_count 1 {*}$args]
  if {[llength $paths] == 0} {
    return "-"
  }
  return [format %.1f [get_property [lindex $paths 0] slack]]
}

# Each state is read as the flow reads the SDC, with scan free, and again
# with scan held off as in the functional mode of sign-off. Only the first
# sees the hold of the scan inputs into the chain heads.
proc report_state {stage} {
  set file $::reports/kit_eco_$stage.rpt
  set round [get_pins -hierarchical u_ring/g_unit*u_round/state*/D]
  set ghash [get_pins u_ghash/*/D]
  set scan_ports [get_ports {scan_mode scan_en scan_in[*]}]
  set handle [open $file w]
  close $handle
  puts [format "eco: %-9s %-5s %-5s %9s %9s %9s %9s" $stage view scene setup hold round ghash]
  foreach view {flow func} {
    if {$view eq "func"} {
      set_case_analysis 0 $scan_ports
    }
    foreach scene {slow fast} {
      puts [format "eco: %-9s %-5s %-5s %9s %9s %9s %9s" $stage $view $scene \
          [worst max $scene] [worst min $scene] [worst max $scene -to $round] [worst max $scene -to $ghash]]
    }
    puts "eco: $stage $view slew [sta::max_slew_violation_count] cap [sta::max_capacitance_violation_count]"
    foreach scene {slow fast} {
      report_checks -path_delay max -scenes $scene -group_path_count 5 -format end >> $file
      report_checks -path_delay min -scenes $scene -group_path_count 5 -format end >> $file
    }
    report_checks -path_delay max -scenes slow -fields {slew capacitance fanout} >> $file
    report_checks -path_delay min -scenes fast -fields {slew capacitance fanout} >> $file
    report_checks -path_delay max -scenes slow -to $round -fields {slew capacitance fanout} >> $file
    report_checks -path_delay max -scenes slow -to $ghash -fields {slew capacitance fanout} >> $file
    report_checks -path_delay min -scenes fast -to $round >> $file
    report_check_types -max_slew -max_capacitance -violators >> $file
  }
  unset_case_analysis $scan_ports
}

# parasitics of the routed wires with the updated rules
# Extraction rewrites every wire it reads (eco/extract_spef.tcl), so a round
# over kept wires extracts the frozen database in a session of its own.
# Release 1.0's round (ECO_ROUTE=all) destroys every signal wire before its
# route and extracts here, as it did.
set kept_round [expr {[setting ECO_ROUTE all] ne "all"}]
if {$kept_round} {
  set ::env(ODB) [file normalize $frozen]
  set ::env(RULES) [file normalize $kit/rcx_patterns_updated.rules]
  set ::env(SPEF) [file normalize $reports/kit_eco_before.spef]
  exec [info nameofexecutable] -exit -no_splash [file join [file dirname [info script]] extract_spef.tcl] >@ stdout 2>@ stderr
} else {
  define_process_corner -ext_model_index 0 X
  extract_parasitics -ext_model_file $kit/rcx_patterns_updated.rules
  write_spef $reports/kit_eco_before.spef
}
read_spef -corner slow $reports/kit_eco_before.spef
read_spef -corner fast $reports/kit_eco_before.spef
report_state before

# placement and connections before the edits (eco_pins: the signal net on
# each pin, which the repair may exchange between inputs of one cell)
set eco_before [dict create]
set eco_pins [dict create]
set kept_before 0
foreach inst [$block getInsts] {
  set master [[$inst getMaster] getName]
  dict set eco_before [$inst getName] [list $master {*}[$inst getLocation]]
  dict set eco_pins [$inst getName] [eco_pin_nets $inst]
  # cells of an earlier round's replacements (eco_banned_*) are counted
  # apart, as count_changes counts them
  if {![regexp {^(FILLER|DECAP|TAPCELL)} $master] && ![dict exists $banned $master]
      && ![string match eco_banned_* [$inst getName]]} {
    incr kept_before
  }
}

remove_fillers
set_routing_layers -signal M2-M7 -clock M2-M7
global_route -start_incremental

# Nets that the edits and the repair touch are estimated from Steiner trees,
# and the others keep the extracted parasitics. Estimates from global routes
# stop the repair (RSZ-0074) on nets of swapped cells, whose routes read from
# the database no longer reach every pin.
est::set_parasitics_src placement

# banned instances and their slack
# Slack is read once, before any edit. An RVT twin was 24 ps slower than
# the SLVT cell on a loaded XNOR2 at SS, so only cells with 150 ps to spare
# take it and the rest take the LVT twin. A rebuilt gate takes SLVT x2
# cells below 50 ps.
set rvt_slack 150.0
set fast_slack 50.0
set edits {}
foreach inst [$block getInsts] {
  set master [[$inst getMaster] getName]
  if {![dict exists $banned $master]} {
    continue
  }
  set slack 1e30
  set late ""
  set late_slack 1e30
  foreach iterm [$inst getITerms] {
    if {[$iterm getNet] eq "NULL" || [[$iterm getNet] getSigType] in {POWER GROUND}} {
      continue
    }
    set port [[$iterm getMTerm] getName]
    set pin_slack [get_property [get_pins [$inst getName]/$port] slack_max]
    if {![string is double -strict $pin_slack]} {
      set pin_slack 1e30
    }
    if {[$iterm isOutputSignal]} {
      set slack [expr {min($slack, $pin_slack)}]
    } elseif {$late eq "" || $pin_slack < $late_slack} {
      set late $port
      set late_slack $pin_slack
    }
  }
  lappend edits [list $inst $master $slack $late]
}
puts "eco: [llength $edits] banned instances"

proc allowed {names} {
  foreach name $names {
    if {![dict exists $::banned $name] && [$::db findMaster $name] ne "NULL"} {
      return [$::db findMaster $name]
    }
  }
  error "no allowed cell among $names"
}

# replacements
# A four-input gate becomes a three-input gate of the same kind and a
# two-input gate that takes the input of least slack, so the critical
# input passes one stage only.
set rebuild {
  AND4 {AND3 {x1 x2} AND2 {x2}}
  OR4 {OR3 {x1 x2} OR2 {x2}}
  NAND4 {AND3 {x1 x2} NAND2 {x1 x2}}
  NOR4 {OR3 {x1 x2} NOR2 {x1 x2}}
}
foreach kind {rvt lvt AND4 OR4 NAND4 NOR4} {
  set count($kind) 0
}
set serial 0
foreach edit $edits {
  lassign $edit inst master slack late
  regexp {^(.*)_ASAP7_75t_(L|R|SL|SRAM)$} $master -> base vt
  set gate [lindex [regexp -inline {^(N?AND4|N?OR4)x} $base] 1]

  if {$gate eq ""} {
    set flavours [expr {$slack >= $rvt_slack ? {R L} : {L R}}]
    set twin [allowed [lmap flavour $flavours {string cat ${base}_ASAP7_75t_ $flavour}]]
    $inst swapMaster $twin
    incr count([expr {[string match *_R [$twin getName]] ? "rvt" : "lvt"}])
    continue
  }

  lassign [dict get $rebuild $gate] first_gate first_drives second_gate second_drives
  if {$slack < $fast_slack} {
    set flavours {SL L R}
  } elseif {$vt eq "SL"} {
    set flavours {L R}
  } else {
    set flavours [list $vt L R]
  }
  set first_names {}
  set second_names {}
  foreach flavour $flavours {
    foreach drive $first_drives {
      lappend first_names ${first_gate}${drive}_ASAP7_75t_$flavour
    }
    foreach drive $second_drives {
      lappend second_names ${second_gate}${drive}_ASAP7_75t_$flavour
    }
  }
  set first_master [allowed $first_names]
  set second_master [allowed $second_names]

  set nets [dict create]
  foreach port {A B C D Y} {
    set net [[$inst findITerm $port] getNet]
    if {$net eq "NULL"} {
      error "[$inst getName] has no net on $port"
    }
    dict set nets $port $net
  }
  set early [lsearch -all -inline -not {A B C D} $late]
  lassign [$inst getLocation] x y
  set orient [$inst getOrient]
  odb::dbInst_destroy $inst

  set first [odb::dbInst_create $block $first_master eco_banned_[incr serial]]
  set second [odb::dbInst_create $block $second_master eco_banned_[incr serial]]
  set middle [odb::dbNet_create $block eco_banned_net_$serial]
  foreach port {A B C} source $early {
    [$first findITerm $port] connect [dict get $nets $source]
  }
  [$first findITerm Y] connect $middle
  [$second findITerm A] connect $middle
  [$second findITerm B] connect [dict get $nets $late]
  [$second findITerm Y] connect [dict get $nets Y]
  foreach cell [list $first $second] left [list $x [expr {$x + [$first_master getWidth]}]] {
    $cell setOrient $orient
    $cell setLocation $left $y
    $cell setPlacementStatus PLACED
  }
  incr count($gate)
}
global_connect
puts "eco: banned SLVT swapped to RVT $count(rvt), to LVT $count(lvt)"
puts "eco: rebuilt AND4 $count(AND4), OR4 $count(OR4), NAND4 $count(NAND4), NOR4 $count(NOR4), $serial cells added"

# repair with the banned cells excluded
# The updated capacitance took the worst setup path at SS from +34.1 ps to
# +3.8 ps, so the setup margin of 30 ps wins that back for the detailed
# route.
# Slew: the nets that the repair changes are estimated from Steiner trees,
# and their route then moves their slew. On the frozen block, nets that the
# placement estimate put between half the limit and the limit rose by up to
# 81.4 ps to sign-off, 25.4% of the 320 ps limit (runs/eco_margins.rst), so
# the repair aims ECO_SLEW_MARGIN = 26% below the limit.
# Hold by class: a scan hop joins two flops that the update does not change,
# over a kept wire, and kept wires lose nothing to extraction (the flow's
# extraction and sign-off's gave the same hold slack at every endpoint of
# the frozen block). The round keeps the clock tree's cells and routes again
# only its upper nets with a non-default rule, from their own guides;
# release 1.1's round repaired every endpoint to 10 ps and read 9.6 ps at
# worst after its route (sign-off 9.8 ps), so no endpoint at the margin lost
# more than 0.4 ps. The scan hops are repaired to ECO_HOLD_MARGIN_SI = 1 ps,
# and every other endpoint, whose path may pass a rewired net, keeps the
# 10 ps of release 1.1 (ECO_HOLD_MARGIN). Each class's loss on this round is
# written below (tables before and after the route, runs/eco_margins.rst).
set setup_margin [setting ECO_SETUP_MARGIN 30]
set hold_margin [setting ECO_HOLD_MARGIN 10]
set hold_margin_si [setting ECO_HOLD_MARGIN_SI 1]
set slew_margin [setting ECO_SLEW_MARGIN 26]
if {$hold_margin_si > $hold_margin} {
  error "eco: the scan hops' hold margin ($hold_margin_si) is above the other endpoints' ($hold_margin)"
}
source [file join [file dirname [info script]] .. flow hooks hold_repair.tcl]
source [file join [file dirname [info script]] .. scripts hold_table.tcl]
source [file join [file dirname [info script]] .. scripts slew_table.tcl]
repair_design -slew_margin $slew_margin
repair_timing -setup -setup_margin $setup_margin
lassign [::hold_endpoint_classes] near far func
set scan_hops [concat $near $far]
puts "eco: hold repair of [llength $func] endpoints to $hold_margin ps, then of [llength $scan_hops] scan hops to $hold_margin_si ps"
set_false_path -hold -to $scan_hops
repair_timing -hold -hold_margin $hold_margin
unset_path_exceptions -hold -to $scan_hops
repair_timing -hold -hold_margin $hold_margin_si

proc count_changes {} {
  set added 0
  set resized 0
  set moved 0
  set seen 0
  foreach inst [$::block getInsts] {
    set name [$inst getName]
    if {[string match eco_banned_* $name] || [regexp {^(FILLER|DECAP|TAPCELL)} [[$inst getMaster] getName]]} {
      continue
    }
    if {![dict exists $::eco_before $name]} {
      incr added
      continue
    }
    lassign [dict get $::eco_before $name] master x y
    if {[dict exists $::banned $master]} {
      continue
    }
    incr seen
    if {$master ne [[$inst getMaster] getName]} {
      incr resized
    } elseif {[list $x $y] ne [$inst getLocation]} {
      incr moved
    }
  }
  set removed [expr {$::kept_before - $seen}]
  puts "eco: beyond the banned replacements $added added, $removed removed, $resized resized, $moved moved"
}
count_changes

if {!$skip_route} {
  # hold slack of every endpoint and slew of every net as the repair left
  # them, with the changed nets estimated (both corners loaded: the worst)
  # (a table that cannot be written is reported and left missing, so that
  # its comparison fails; the round goes on)
  foreach {kind command file} {hold ::write_hold_table kit_eco_hold_estimated.tsv
      slew ::write_slew_table kit_eco_slews_estimated.tsv} {
    file delete $reports/$file
    if {[catch {$command $reports/$file} result]} {
      file delete $reports/$file
      puts "eco: $kind table before the route not written: $result"
    } else {
      puts "eco: $kind table before the route: $result"
    }
  }
  source [file join [file dirname [info script]] .. flow eco_route.tcl]
  write_db $out
  set handle [open $reports/kit_eco_rewired.txt w]
  puts $handle [join [lsort -unique [concat [dict keys $rewired] $ndr_nets]] "\n"]
  close $handle
  file copy -force [file rootname $frozen].sdc [file rootname $out].sdc

  # timing on the new wires with the updated rules
  extract_parasitics -ext_model_file $kit/rcx_patterns_updated.rules
  write_spef $reports/kit_eco_after.spef
  read_spef -corner slow $reports/kit_eco_after.spef
  read_spef -corner fast $reports/kit_eco_after.spef
  report_state after
  foreach {kind command file} {hold ::write_hold_table kit_eco_hold_after.tsv
      slew ::write_slew_table kit_eco_slews_after.tsv} {
    file delete $reports/$file
    if {[catch {$command $reports/$file} result]} {
      file delete $reports/$file
      puts "eco: $kind table after the route not written: $result"
    } else {
      puts "eco: $kind table after the route: $result"
    }
  }
} else {
  # legalize the edits alone, as the routing half of the round does
  set locked {}
  foreach inst [$block getInsts] {
    set name [$inst getName]
    if {[$inst getPlacementStatus] eq "PLACED" && [dict exists $eco_before $name]
        && [dict get $eco_before $name] eq [list [[$inst getMaster] getName] {*}[$inst getLocation]]} {
      $inst setPlacementStatus LOCKED
      lappend locked $inst
    }
  }
  detailed_placement
  foreach inst $locked {
    $inst setPlacementStatus PLACED
  }
  check_placement -verbose
  count_changes
  write_db $out

  # Nets of new and moved cells, and of resized cells of another width, are
  # estimated again. A Vt twin in place keeps its extracted wires.
  set estimated {}
  foreach inst [$block getInsts] {
    set name [$inst getName]
    set master [$inst getMaster]
    if {[dict exists $eco_before $name]} {
      lassign [dict get $eco_before $name] before x y
      if {[list $x $y] eq [$inst getLocation] && [[$db findMaster $before] getWidth] == [$master getWidth]} {
        continue
      }
    }
    foreach iterm [$inst getITerms] {
      set net [$iterm getNet]
      if {$net ne "NULL" && [$net getSigType] ni {POWER GROUND}} {
        dict set estimated [$net getName] 1
      }
    }
  }
  foreach name [dict keys $estimated] {
    est::estimate_parasitic_net [get_nets $name]
  }
  puts "eco: [dict size $estimated] nets estimated"
  report_state estimated
  foreach {kind command file} {hold ::write_hold_table kit_eco_hold_estimated.tsv
      slew ::write_slew_table kit_eco_slews_estimated.tsv} {
    file delete $reports/$file
    if {[catch {$command $reports/$file} result]} {
      file delete $reports/$file
      puts "eco: $kind table of the estimate not written: $result"
    } else {
      puts "eco: $kind table of the estimate: $result"
    }
  }
}
