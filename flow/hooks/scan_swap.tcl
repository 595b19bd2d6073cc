# scan flops
# Every DFFHQN becomes the SDFH of its drive and Vt under the same name.
# SI stays open until the chains are stitched after global placement.
set block [ord::get_db_block]
set db [ord::get_db]

set scan_flops {}
foreach inst [$block getInsts] {
  set master [$inst getMaster]
  if {![regsub {^DFFHQN(x[0-9]+_ASAP7_75t_.*)$} [$master getName] {SDFH\1} scan_name]} {
    continue
  }
  set name [$inst getName]
  set nets {}
  foreach pin {D CLK QN} {
    dict set nets $pin [[$inst findITerm $pin] getNet]
  }
  odb::dbInst_destroy $inst

  set scan_flop [odb::dbInst_create $block [$db findMaster $scan_name] $name]
  dict for {pin net} $nets {
    if {$net ne "NULL"} {
      [$scan_flop findITerm $pin] connect $net
    }
  }
  lappend scan_flops [list $name $scan_flop]
}
puts "scan: [llength $scan_flops] flops swapped to SDFH"

# scan enable tree
# scan_en reaches the SE pins through two levels of buffers, 32 flops to a
# leaf and 16 leaves to a trunk buffer, grouped by name so that a group
# stays within its unit. This keeps a net of several thousand pins out of
# the placer's timing repair.
set scan_enable [[$block findBTerm scan_en] getNet]
set leaf_master [$db findMaster BUFx2_ASAP7_75t_L]
set trunk_master [$db findMaster BUFx4_ASAP7_75t_L]
set leaves {}
set flops [lsort -dictionary -index 0 $scan_flops]
for {set first 0} {$first < [llength $flops]} {incr first 32} {
  set index [llength $leaves]
  set net [odb::dbNet_create $block scan_enable_leaf_$index]
  set buffer [odb::dbInst_create $block $leaf_master scan_enable_leaf_buffer_$index]
  [$buffer findITerm Y] connect $net
  foreach entry [lrange $flops $first [expr {$first + 31}]] {
    [[lindex $entry 1] findITerm SE] connect $net
  }
  lappend leaves $buffer
}
for {set first 0} {$first < [llength $leaves]} {incr first 16} {
  set index [expr {$first / 16}]
  set net [odb::dbNet_create $block scan_enable_trunk_$index]
  set buffer [odb::dbInst_create $block $trunk_master scan_enable_trunk_buffer_$index]
  [$buffer findITerm A] connect $scan_enable
  [$buffer findITerm Y] connect $net
  foreach leaf [lrange $leaves $first [expr {$first + 15}]] {
    [$leaf findITerm A] connect $net
  }
}
puts "scan: scan_en tree of [llength $leaves] leaf buffers"
