# scan chains
# Chains 0 to 6 take the clk flops and chain 7 the ring_clk flops, each in
# serpentine order of placement. SDFH has only QN, so every chain inverts.
set block [ord::get_db_block]
set db [ord::get_db]
set dbu [$block getDbUnitsPerMicron]

# clock port behind a flop, through clock gates and buffers
proc ::clock_source {net} {
  for {set depth 0} {$depth < 32} {incr depth} {
    if {$net eq "NULL"} {
      return ""
    }
    foreach bterm [$net getBTerms] {
      return [$bterm getName]
    }
    set driver ""
    foreach iterm [$net getITerms] {
      if {[$iterm isOutputSignal]} {
        set driver $iterm
        break
      }
    }
    if {$driver eq ""} {
      return ""
    }
    set inst [$driver getInst]
    set master [[$inst getMaster] getName]
    if {[string match ICG* $master]} {
      set net [[$inst findITerm CLK] getNet]
    } elseif {[regexp {^(BUF|INV|HB)} $master]} {
      set net [[$inst findITerm A] getNet]
    } else {
      return ""
    }
  }
  return ""
}

set band [expr {round(10.8 * $dbu)}]
set domains {clk {} ring_clk {}}
foreach inst [$block getInsts] {
  if {![string match SDFH* [[$inst getMaster] getName]]} {
    continue
  }
  set clock [::clock_source [[$inst findITerm CLK] getNet]]
  if {![dict exists $domains $clock]} {
    error "scan flop [$inst getName] has no clock from clk or ring_clk"
  }
  lassign [$inst getLocation] x y
  set row [expr {$y / $band}]
  set key [expr {$row % 2 ? -$x : $x}]
  dict lappend domains $clock [list $row $key $inst]
}

proc ::serpentine {entries} {
  set ordered {}
  foreach entry [lsort -integer -index 1 $entries] {
    lappend ordered $entry
  }
  set ordered [lsort -integer -index 0 $ordered]
  set insts {}
  foreach entry $ordered {
    lappend insts [lindex $entry 2]
  }
  return $insts
}

set chains {}
set clk_flops [::serpentine [dict get $domains clk]]
set length [expr {int(ceil([llength $clk_flops] / 7.0))}]
for {set k 0} {$k < 7} {incr k} {
  lappend chains [lrange $clk_flops [expr {$k * $length}] [expr {($k + 1) * $length - 1}]]
}
lappend chains [::serpentine [dict get $domains ring_clk]]

# A chain must not end on the first stage of a synchronizer, so such a tail
# trades places with the flop before it.
proc ::first_stage {inst} {
  return [regexp {(sync|reset_copy)[^/]*\.chain\[0\]} [$inst getName]]
}

proc ::output_net {inst} {
  set iterm [$inst findITerm QN]
  set net [$iterm getNet]
  if {$net eq "NULL"} {
    set net [odb::dbNet_create [ord::get_db_block] "[$inst getName]_scan_out"]
    $iterm connect $net
  }
  return $net
}

# scan_out gates tap scan_mode behind its port buffer
set scan_mode [[$block findBTerm scan_mode] getNet]
foreach iterm [$scan_mode getITerms] {
  set inst [$iterm getInst]
  if {[llength [$scan_mode getITerms]] == 1 && [string match BUF* [[$inst getMaster] getName]]} {
    set scan_mode [[$inst findITerm Y] getNet]
  }
}
set and_master [$db findMaster AND2x2_ASAP7_75t_L]
set core [$block getCoreArea]
for {set k 0} {$k < 8} {incr k} {
  set chain [lindex $chains $k]
  if {[llength $chain] == 0} {
    continue
  }
  if {[llength $chain] > 1 && [::first_stage [lindex $chain end]]} {
    set chain [lreplace $chain end-1 end [lindex $chain end] [lindex $chain end-1]]
  }

  set input [$block findBTerm "scan_in\[$k\]"]
  set previous [$input getNet]
  if {$previous eq "NULL"} {
    set previous [odb::dbNet_create $block "scan_in\[$k\]"]
    $input connect $previous
  }
  foreach inst $chain {
    [$inst findITerm SI] connect $previous
    set previous [::output_net $inst]
  }

  # the constant tail of scan_out gives way to the chain, gated by scan_mode
  set output [$block findBTerm "scan_out\[$k\]"]
  set old [$output getNet]
  $output disconnect
  if {$old ne "NULL" && [llength [$old getBTerms]] == 0} {
    set loads 0
    foreach iterm [$old getITerms] {
      if {![$iterm isOutputSignal]} {
        incr loads
      }
    }
    if {$loads == 0} {
      foreach iterm [$old getITerms] {
        set tie [$iterm getInst]
        odb::dbInst_destroy $tie
      }
      odb::dbNet_destroy $old
    }
  }
  set net [odb::dbNet_create $block "scan_out\[$k\]"]
  $output connect $net
  set gate [odb::dbInst_create $block $and_master scan_out_gate_$k]
  [$gate findITerm A] connect $previous
  [$gate findITerm B] connect $scan_mode
  [$gate findITerm Y] connect $net
  set pin [lindex [[lindex [$output getBPins] 0] getBoxes] 0]
  set x [expr {max([$core xMin], min([$core xMax] - 1000, [$pin xMin]))}]
  $gate setLocation $x [expr {[$core yMax] - 540}]
  $gate setPlacementStatus PLACED
  puts "scan: chain $k has [llength $chain] flops"
}

# port buffers
# Global placement buffered the ports before the chains existed, so the
# scan ports and the scan_mode taps of the scan_out gates get theirs here.
# They are made in the database, because STA does not find the chain nets
# by name before the next stage reads the design again.
set buffer_master [$db findMaster BUFx2_ASAP7_75t_R]
foreach bterm [$block getBTerms] {
  set name [$bterm getName]
  set net [$bterm getNet]
  if {$name in {clk ring_clk} || $net eq "NULL" || [$net getSigType] in {POWER GROUND}} {
    continue
  }
  set iterms [$net getITerms]
  if {[llength $iterms] == 0 || ([llength $iterms] == 1 && [string match BUF* [[[[lindex $iterms 0] getInst] getMaster] getName]])} {
    continue
  }
  set stem [regsub -all {[^a-z0-9_]} $name {}]
  set buffer [odb::dbInst_create $block $buffer_master ${stem}_port_buffer]
  set inner [odb::dbNet_create $block ${stem}_port_inner]
  if {[$bterm getIoType] eq "INPUT"} {
    foreach iterm $iterms {
      $iterm disconnect
      $iterm connect $inner
    }
    [$buffer findITerm A] connect $net
    [$buffer findITerm Y] connect $inner
  } else {
    $bterm disconnect
    $bterm connect $inner
    [$buffer findITerm A] connect $net
    [$buffer findITerm Y] connect $inner
  }
  set box [lindex [[lindex [$bterm getBPins] 0] getBoxes] 0]
  set x [expr {max([$core xMin], min([$core xMax] - 1000, ([$box xMin] + [$box xMax]) / 2))}]
  set y [expr {max([$core yMin], min([$core yMax] - 540, ([$box yMin] + [$box yMax]) / 2))}]
  $buffer setLocation $x $y
  $buffer setPlacementStatus PLACED
  puts "scan: buffer at $name"
}

# The port buffers and the scan_out gates have no supply yet.
global_connect
