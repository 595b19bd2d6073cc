# a database given with -db is used as it is, otherwise ODB names one
if {[[ord::get_db] getChip] eq "NULL"} {
  if {![info exists ::env(ODB)] || $::env(ODB) eq ""} {
    puts "FAIL no database, give openroad -db FILE or set ODB"
    puts "0 passed, 1 failed"
    exit 1
  }
  read_db $::env(ODB)
}
set block [ord::get_db_block]
set limit 35.0
if {[info exists ::env(VT_LIMIT)] && $::env(VT_LIMIT) ne ""} {
  set limit $::env(VT_LIMIT)
}

# count standard cells by flavour
array set cells {R 0 L 0 SL 0}
set unknown {}
set skipped 0
foreach inst [$block getInsts] {
  set master [$inst getMaster]
  set name [$master getName]
  if {[$master isBlock]} {
    continue
  }
  if {[$master getType] in {CORE_SPACER CORE_WELLTAP}
      || [regexp {^(FILLER|DECAP|TAPCELL)} $name]} {
    incr skipped
    continue
  }
  if {[regexp {_ASAP7_75t_(R|L|SL)$} $name -> flavour]} {
    incr cells($flavour)
  } else {
    lappend unknown $name
  }
}
set total [expr {$cells(R) + $cells(L) + $cells(SL)}]

puts [format "%-8s %8s %8s" flavour cells share]
foreach {flavour label} {L LVT R RVT SL SLVT} {
  set share [expr {$total > 0 ? 100.0 * $cells($flavour) / $total : 0.0}]
  puts [format "%-8s %8d %7.1f%%" $label $cells($flavour) $share]
}
puts [format "%-8s %8d" total $total]
puts [format "%-8s %8d" excluded $skipped]

# verdict
set failures 0
if {[llength $unknown] > 0} {
  puts "FAIL [llength $unknown] cells of no known flavour, such as [lindex $unknown 0]"
  incr failures
}
if {$total == 0} {
  puts "FAIL no standard cells in [$block getName]"
  incr failures
} else {
  set share [expr {100.0 * $cells(SL) / $total}]
  if {$share > $limit} {
    puts [format "FAIL SLVT share %.1f%% is above %s%%" $share $limit]
    incr failures
  } else {
    puts [format "PASS SLVT share %.1f%%, limit %s%%" $share $limit]
  }
}
if {$failures > 0} {
  puts "0 passed, $failures failed"
  exit 1
}
puts "1 passed, 0 failed"
