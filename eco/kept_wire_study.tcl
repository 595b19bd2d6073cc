# The router over kept wires, studied on a small routed block (the platform's
# example design, built by `make kept-wire-study`). One case a session:
#   STUDY_CASE=readback  no edit, guides off every net but one: the router
#                        checks the kept wires as it reads them. STUDY_NDR=off
#                        takes the non-default rule off the kept nets first,
#                        STUDY_NDR=M1 (a list) gives the rules the layers'
#                        own spacing on the layers named. STUDY_EXTRACT=1
#                        extracts the parasitics (OpenRCX, the platform's
#                        rules) in the session before the route.
#   STUDY_CASE=vtswap    Vt twins swapped in place inside the incremental
#                        global route: nets that lose their wires at its end.
#   STUDY_CASE=round     Vt swaps, resized cells and two gates whose inputs'
#                        nets are exchanged, then the ECO's own route
#                        (flow/eco_route.tcl), into STUDY_OUT.odb and .def;
#                        ECO_ROUTE=all routes every signal net again.
# Each case ends with a line 'study: <case> ...' that the Makefile reads.

proc study_setting {name default} {
  if {[info exists ::env($name)] && $::env($name) ne ""} {
    return $::env($name)
  }
  return $default
}
set case [study_setting STUDY_CASE round]
set out [study_setting STUDY_OUT build/study/$case]
read_db $::env(STUDY_IN)
read_lef -library $::env(FLOW_HOME)/platforms/asap7/lef/asap7sc7p5t_28_L_1x_220121a.lef
set_thread_count [study_setting STUDY_THREADS 4]
set block [ord::get_db_block]
set db [ord::get_db]
set ::env(ECO_OUT) [file normalize $out]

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
set eco_before [dict create]
set eco_pins [dict create]
foreach inst [$block getInsts] {
  dict set eco_before [$inst getName] [list [[$inst getMaster] getName] {*}[$inst getLocation]]
  dict set eco_pins [$inst getName] [eco_pin_nets $inst]
}
proc unwired {} {
  set count 0
  foreach net [$::block getNets] {
    if {![$net isSpecial] && [$net getWire] eq "NULL" && [llength [$net getITerms]] + [llength [$net getBTerms]] > 1} {
      incr count
    }
  }
  return $count
}

remove_fillers
set_routing_layers -signal M2-M7 -clock M2-M7

if {$case eq "readback"} {
  set ndr 0
  if {[study_setting STUDY_NDR keep] eq "off"} {
    foreach net [$block getNets] {
      if {[$net getNonDefaultRule] ne "NULL"} {
        $net setNonDefaultRule NULL
        incr ndr
      }
    }
  } elseif {[study_setting STUDY_NDR keep] ne "keep"} {
    # the rules' spacing set to the layer's own on the layers named
    foreach rule [$block getNonDefaultRules] {
      foreach name [split [study_setting STUDY_NDR keep] ,] {
        set layer [[$db getTech] findLayer $name]
        set layer_rule [$rule getLayerRule $layer]
        if {$layer_rule ne "NULL"} {
          $layer_rule setSpacing [$layer getSpacing]
          incr ndr
        }
      }
    }
  }
  # the router needs one net with a guide; the first routed signal net
  set guided ""
  foreach net [$block getNets] {
    if {$guided eq "" && ![$net isSpecial] && [$net getWire] ne "NULL" && [llength [$net getGuides]] > 0
        && [$net getNonDefaultRule] eq "NULL" && [$net getSigType] eq "SIGNAL"} {
      set guided [$net getName]
      continue
    }
    $net clearGuides
  }
  set extracted ""
  if {[study_setting STUDY_EXTRACT 0]} {
    define_process_corner -ext_model_index 0 X
    extract_parasitics -ext_model_file $::env(FLOW_HOME)/platforms/asap7/rcx_patterns.rules
    set extracted ", extracted in the session"
  }
  # The router may stop in its connectivity check at the end of the
  # iteration (DRT-0206); the study reports that, with the count it reached.
  set stopped ""
  if {[catch {detailed_route -output_drc $out.drc.rpt -droute_end_iter 1 -verbose 1} message]} {
    set stopped ", router stopped: $message"
  }
  if {[catch {detailed_route_num_drvs} drvs]} {
    set drvs "no count from the router (see its last 'Completing' line)"
  }
  puts "study: readback rule [study_setting STUDY_NDR keep] ($ndr nets off)$extracted, guided net $guided, $drvs violations$stopped"
  exit
}

global_route -start_incremental
set swapped 0
set resized 0
set sizes {INVx1 INVx2 BUFx2 BUFx3 AND2x2 AND2x4 OR3x1 OR3x2}
foreach inst [$block getInsts] {
  set master [[$inst getMaster] getName]
  if {[regexp {^(FILLER|DECAP|TAPCELL)} $master]} {
    continue
  }
  if {$case eq "round" && [regexp {^([A-Z0-9]+x[0-9]+)_ASAP7_75t_R$} $master -> cell]
      && [dict exists $sizes $cell] && $resized < 10} {
    $inst swapMaster [$db findMaster [dict get $sizes $cell]_ASAP7_75t_R]
    incr resized
  } elseif {[regexp {^(.*)_ASAP7_75t_R$} $master -> base] && $swapped < 30} {
    set twin [$db findMaster ${base}_ASAP7_75t_L]
    if {$twin ne "NULL"} {
      $inst swapMaster $twin
      incr swapped
    }
  }
}

# the round also exchanges the nets of the two inputs of two untouched
# two-input gates, as the repair's pin swap does
set exchanged 0
if {$case eq "round"} {
  foreach inst [$block getInsts] {
    set master [[$inst getMaster] getName]
    if {$exchanged >= 2 || ![regexp {^(NAND2|NOR2|AND2|OR2|XOR2)x[0-9p]+_ASAP7_75t_R$} $master]} {
      continue
    }
    set a [$inst findITerm A]
    set b [$inst findITerm B]
    set net_a [$a getNet]
    set net_b [$b getNet]
    if {$net_a eq "NULL" || $net_b eq "NULL" || $net_a eq $net_b} {
      continue
    }
    $a disconnect
    $b disconnect
    $a connect $net_b
    $b connect $net_a
    incr exchanged
  }
}

if {$case eq "vtswap"} {
  set before [unwired]
  global_route -end_incremental
  puts "study: vtswap $swapped cells swapped, [expr {[unwired] - $before}] nets lost their wires in the global route"
  exit
}

source [file join [file dirname [info script]] .. flow eco_route.tcl]
write_db $out.odb
write_def $out.def
puts "study: round $swapped swapped, $resized resized, $exchanged with inputs exchanged, [detailed_route_num_drvs] violations, [unwired] nets without wires"
