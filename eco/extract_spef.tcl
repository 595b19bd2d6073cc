# Extraction of a routed database in a session of its own: ODB in, RULES
# (the extraction rules), SPEF out.
# OpenRCX orders the wires of every net it extracts and writes them back in
# its own encoding: via stacks in one path, the routed min-area patches
# dropped. The detailed router reads such wires with thousands of violations
# in each of its workers (runs/route_eco.rst, "The cause"), so a session that
# routes over kept wires takes its parasitics from here and never extracts
# its own database before the route.
foreach name {ODB RULES SPEF} {
  if {![info exists ::env($name)] || $::env($name) eq ""} {
    error "extract_spef.tcl: $name is not set"
  }
}
read_db $::env(ODB)
define_process_corner -ext_model_index 0 X
extract_parasitics -ext_model_file $::env(RULES)
write_spef $::env(SPEF)
