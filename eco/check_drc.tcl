# The detailed router's own design-rule check of a database as it reads it,
# without routing: ODB in, report to OUT, BOX (x1 y1 x2 y2 in database units) to check a
# part of the die only. The report reads as a -output_drc report
# (eco/drc_summary.py).
read_db $::env(ODB)
set_thread_count [expr {[info exists ::env(THREADS)] ? $::env(THREADS) : 8}]
if {[info exists ::env(BOX)]} {
  drt::check_drc -output_file $::env(OUT) -box $::env(BOX)
} else {
  drt::check_drc -output_file $::env(OUT)
}
