# Hold slack of every endpoint, with the scan hops traced back to the flop
# that launches them, at one corner with one kind of parasitics.
# usage: ODB=... CORNER=slow|fast PARASITICS=placement|global_routing|FILE.spef
#        HOPS_OUT=FILE.tsv openroad -no_init -no_splash -exit scripts/hold_hops.tcl
# The SDC is the functional one with scan left free, as the flow reads it, so
# that the SI paths are timed alongside the functional ones at the same
# uncertainty and derates as in the shift mode of sign-off. One corner is
# loaded per session: the pin properties give the worst over every loaded
# corner.
#
# Each line of HOPS_OUT is
#   class endpoint slack_ps launch capture launch_clk_ps capture_clk_ps
#   hold_buffers other_buffers same_leaf distance_um tree_depth
# with class SI (an SI pin of a scan flop), func (any other data pin of a
# register or clock gate), macro (an SRAM input) or port (an output). The
# launch columns are filled for SI endpoints only; launch_clk_ps and
# capture_clk_ps are the late arrivals of the rising edge at the clock pins
# of the launching and the capturing flop, with the SDC's derates, so that
# their difference is the tree's own skew between the two (the slack itself
# takes the early launch and removes the common path's pessimism). An SI endpoint whose trace back does not reach a flop or a scan
# input port stops the script.
set root [file normalize [file join [file dirname [info script]] ..]]
source [file join $root flow hooks hold_repair.tcl]
foreach name {ODB CORNER PARASITICS HOPS_OUT} {
  if {![info exists ::env($name)] || $::env($name) eq ""} {
    puts "FAIL $name is not set"
    exit 1
  }
}
set corner $::env(CORNER)
if {$corner ni {slow fast}} {
  puts "FAIL CORNER is $corner, not slow or fast"
  exit 1
}
set platform [file join $::env(FLOW_HOME) platforms asap7]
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
if {![file exists $::env(ODB)]} {
  puts "FAIL no database $::env(ODB)"
  exit 1
}
read_db $::env(ODB)
set ::env(FLOW_SCAN_FREE) 1
set ::clock_tree_built 1
read_sdc [file join $root flow ide_tx_func.sdc]
set_propagated_clock [all_clocks]

# parasitics: as the tree stage estimates them (clock wires on M5), as the
# global route gives them, or extracted
source [file join $platform setRC.tcl]
set parasitics $::env(PARASITICS)
if {$parasitics eq "placement"} {
  set_wire_rc -clock -layer M5
  estimate_parasitics -placement
} elseif {$parasitics eq "global_routing"} {
  estimate_parasitics -global_routing
} elseif {[file exists $parasitics]} {
  read_spef $parasitics
} else {
  puts "FAIL no parasitics $parasitics"
  exit 1
}
# Sign-off reads the SDC after the parasitics, so the port budgets' reference
# pins (the register nearest the mean clock arrival) are chosen on them; the
# SDC is read again here for the same choice.
read_sdc [file join $root flow ide_tx_func.sdc]
foreach clock {clk ring_clk} {
  foreach {key pin} [array get ::clock_arrival::chosen $clock,*] {
    puts "hops: $clock port budgets from [get_full_name $pin]"
  }
}
sta::redirect_string_begin
report_parasitic_annotation
set annotation [sta::redirect_string_end]
if {[file exists $parasitics] && ![regexp {Found (\d+) unannotated drivers} $annotation -> bare]} {
  puts "FAIL no parasitic annotation report"
  exit 1
}
puts $annotation

source [file join $root scripts hold_table.tcl]
if {[catch {::write_hold_table $::env(HOPS_OUT)} counts]} {
  puts "FAIL $counts"
  exit 1
}
puts "hops: $corner $parasitics: [dict get $counts SI] SI, [dict get $counts func] func, [dict get $counts macro] macro, [dict get $counts port] port endpoints, [dict get $counts unslacked] without a hold check"
