# timing repair against the built tree
# The port budgets count from the mean arrival at the registers, which is
# only known once the tree is built, so the SDC is read again first.
set ::clock_tree_built 1
read_sdc $::env(FUNC_SDC)
estimate_parasitics -placement
repair_timing_helper
detailed_placement
check_placement -verbose
