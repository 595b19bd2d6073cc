# clock wire estimate
# The platform estimates clock wires at 51 ohm/um, more than any routing
# layer from M2 up. The trunk runs on M5, at 19 ohm/um.
set_wire_rc -clock -layer M5

set block [ord::get_db_block]
set dbu [$block getDbUnitsPerMicron]
set core [$block getCoreArea]

# root clock gates
# The six gates of clk stand in a row just below the clk pin, so that every
# gated branch starts at the root, and take the strong ICGx8DC. They are
# made firm after legalization, because the cts stage otherwise moves each
# gate into the middle of its registers before the tree is built.
set gates {}
foreach inst [$block getInsts] {
  if {[string match ICG* [[$inst getMaster] getName]]} {
    lappend gates [list [$inst getName] $inst]
  }
}
set gate_master [[ord::get_db] findMaster ICGx8DC_ASAP7_75t_L]
set clock_pin [lindex [[lindex [[$block findBTerm clk] getBPins] 0] getBoxes] 0]
set pitch [expr {round(4.0 * $dbu)}]
set x [expr {([$clock_pin xMin] + [$clock_pin xMax]) / 2 - [llength $gates] * $pitch / 2}]
set y [expr {[$core yMax] - round(4 * 0.27 * $dbu)}]
foreach entry [lsort -index 0 $gates] {
  set inst [lindex $entry 1]
  $inst swapMaster $gate_master
  $inst setLocation $x $y
  $inst setPlacementStatus PLACED
  incr x $pitch
}
detailed_placement
foreach entry $gates {
  [lindex $entry 1] setPlacementStatus FIRM
}

# sram clock pins
# The tree builder would give the SRAMs a macro tree of their own, clocked
# apart from their registers. Their clock pins are left out here and hung on
# the register tree after it is built.
set ::sram_clocks {}
foreach inst [$block getInsts] {
  if {![[$inst getMaster] isBlock]} {
    continue
  }
  set iterm [$inst findITerm clk]
  lappend ::sram_clocks [list [$inst getName] [[$iterm getNet] getName]]
  $iterm disconnect
}
puts "cts: [llength $gates] root gates, [llength $::sram_clocks] SRAM clock pins held back"
