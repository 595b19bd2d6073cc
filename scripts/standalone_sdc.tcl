# Writes a mode's SDC for chip integration, with the port budgets resolved
# against the routed block's mean clock arrival, so that it sources nothing.
# usage: ODB=... SPEF=... CORNER=SS|FF SDC_IN=flow/ide_tx_func.sdc SDC_OUT=... openroad -exit scripts/standalone_sdc.tcl
set platform $::env(FLOW_HOME)/platforms/asap7
foreach library [glob $platform/lib/NLDM/asap7sc7p5t_*_{LVT,RVT,SLVT}_$::env(CORNER)_nldm_*.lib*] {
  read_liberty $library
}
foreach macro {fakeram_256x128 fakeram_256x64 fakeram7_128x64} {
  read_liberty $platform/lib/NLDM/$macro.lib
}
read_db $::env(ODB)
read_spef $::env(SPEF)

# The SDC reads the arrivals of the built tree.
set ::clock_tree_built 1
read_sdc $::env(SDC_IN)
write_sdc -no_timestamp $::env(SDC_OUT).raw

# budgets as numbers
# A budget counted from a register's clock pin becomes a plain delay at the
# clock port: the pin's rising clock arrival, midway between early and late,
# is added to an input delay and taken off an output delay.
set lines {}
set handle [open $::env(SDC_OUT).raw]
foreach line [split [read $handle] "\n"] {
  if {[regexp {^(set_(?:input|output)_delay) (\S+) (.*) -reference_pin \[get_pins \{([^\}]*)\}\] (.*)$} $line -> command value middle reference tail]} {
    set pin [get_pins $reference]
    set arrival [expr {([get_property $pin arrival_max_rise] + [get_property $pin arrival_min_rise]) / 2.0}]
    set sign [expr {$command eq "set_input_delay" ? 1 : -1}]
    set line [format "%s %.1f %s %s" $command [expr {$value + $sign * $arrival}] $middle $tail]
  }
  lappend lines $line
}
close $handle
set text [join $lines "\n"]
set handle [open $::env(SDC_OUT) w]
puts $handle "# $::env(CORNER) corner: port budgets include the block's mean clock arrival at that corner"
puts -nonewline $handle $text
close $handle
file delete $::env(SDC_OUT).raw
if {[regexp {source|at_mean_arrival|reference_pin|/opt/} $text] || ![regexp {set_input_delay} $text]} {
  puts "FAIL: $::env(SDC_OUT) does not stand alone"
  exit 1
}
puts "standalone_sdc: $::env(SDC_OUT) written"
