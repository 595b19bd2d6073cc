# One dumped worker of the detailed router run alone (eco/worker_dump.tcl):
# DUMP_DIR, WORKER (the worker's folder name inside DUMP_DIR, not a path),
# RPT (its violations, read by eco/drc_summary.py). RIPUP, if set, gives the
# worker another rip-up mode (detailed_route_worker_debug -ripup_mode).
foreach name {DUMP_DIR WORKER RPT} {
  if {![info exists ::env($name)] || $::env($name) eq ""} {
    error "worker_run.tcl: $name is not set"
  }
}
set_thread_count 1
if {[info exists ::env(RIPUP)] && $::env(RIPUP) ne ""} {
  detailed_route_worker_debug -ripup_mode $::env(RIPUP)
}
detailed_route_run_worker -dump_dir $::env(DUMP_DIR) -worker_dir $::env(WORKER) -drc_rpt $::env(RPT)
if {![file exists $::env(RPT)]} {
  error "worker_run.tcl: the worker wrote no report to $::env(RPT)"
}
