# upper straps
# The platform's RC table gives M8 and M9 no resistance, which stops the
# drop analysis of the final report (PSM-0021). The values are those of the
# extraction rules.
set_layer_rc -layer M8 -resistance 8.4e-3
set_layer_rc -layer M9 -resistance 8.9e-3

# port names
# The scan-port buffers moved each scan_out port off the net that the chain
# stitch had named after it. A net that carries a port's name without the
# port would be joined to that port in the written netlist, so it is renamed.
set block [ord::get_db_block]
set ports {}
foreach bterm [$block getBTerms] {
  dict set ports [string map {\\ {}} [$bterm getName]] 1
}
foreach net [$block getNets] {
  set name [string map {\\ {}} [$net getName]]
  if {[dict exists $ports $name] && [llength [$net getBTerms]] == 0} {
    $net rename "[regsub -all {[^a-z0-9_]} $name {}]_chain"
    puts "final: net $name renamed [$net getName]"
  }
}
