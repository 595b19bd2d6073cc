# The detailed router's debug dump of one worker, for reading its violations
# without waiting for the end of an iteration (dbg-1 in runs/route_eco.rst).
# PRE_ODB: a database as the ECO's route reads it (flow/eco_route.tcl with
# ECO_PRE_ROUTE_ODB and ECO_STOP_BEFORE_ROUTE=1); DUMP_DIR: folder for the
# dump; DUMP_BOX: "x1 y1 x2 y2" in database units inside the worker wanted
# (iteration 0 tiles the die in workers of 7 global-route cells from the
# origin); THREADS as the route. The route goes on after the dump, which is
# complete once DUMP_DIR/worker*/worker.bin is written: end the session
# then. eco/worker_run.tcl runs the worker alone.
foreach name {PRE_ODB DUMP_DIR DUMP_BOX} {
  if {![info exists ::env($name)] || $::env($name) eq ""} {
    error "worker_dump.tcl: $name is not set"
  }
}
read_db $::env(PRE_ODB)
set_thread_count [expr {[info exists ::env(THREADS)] ? $::env(THREADS) : 8}]
file mkdir $::env(DUMP_DIR)
detailed_route_debug -dr -dump_dr -dump_dir $::env(DUMP_DIR) -box $::env(DUMP_BOX) -iter 0
detailed_route -droute_end_iter 1 -verbose 1
