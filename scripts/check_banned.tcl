set failures 0
foreach name {ODB BANNED} {
  if {![info exists ::env($name)] || $::env($name) eq "" || ![file readable $::env($name)]} {
    puts "FAIL $name is not set or not readable"
    puts "0 passed, 1 failed"
    exit 1
  }
}

# banned masters and their kinds
set handle [open $::env(BANNED)]
set kinds [dict create]
foreach line [split [read $handle] "\n"] {
  set line [string trim $line]
  if {$line eq "" || [string index $line 0] eq "#"} {
    continue
  }
  if {[llength $line] != 2} {
    puts "FAIL unparsed line in $::env(BANNED): $line"
    exit 1
  }
  dict set kinds [lindex $line 0] [lindex $line 1]
}
close $handle
if {[dict size $kinds] == 0} {
  puts "FAIL no banned cells in $::env(BANNED)"
  exit 1
}

read_db $::env(ODB)
set block [ord::get_db_block]
if {$block eq "NULL"} {
  puts "FAIL no block in $::env(ODB)"
  exit 1
}

# instances of banned masters
set by_master [dict create]
set by_kind [dict create slvt_below_x2 0 four_input 0]
set instances 0
set banned 0
foreach inst [$block getInsts] {
  incr instances
  set master [[$inst getMaster] getName]
  if {![dict exists $kinds $master]} {
    continue
  }
  incr banned
  dict incr by_master $master
  foreach kind [split [dict get $kinds $master] ,] {
    dict incr by_kind $kind
  }
}
if {$instances == 0} {
  puts "FAIL no instances in $::env(ODB)"
  exit 1
}

puts [format "%-28s %8s" master instances]
foreach master [lsort [dict keys $by_master]] {
  puts [format "%-28s %8d" $master [dict get $by_master $master]]
}
puts [format "%-28s %8d" "SLVT below x2" [dict get $by_kind slvt_below_x2]]
puts [format "%-28s %8d" "NAND4/NOR4/AND4/OR4" [dict get $by_kind four_input]]
puts [format "%-28s %8d of %d" "banned" $banned $instances]

if {$banned > 0} {
  puts "FAIL $banned banned instances of [dict size $by_master] masters"
  puts "0 passed, 1 failed"
  exit 1
}
puts "PASS no banned instances"
puts "1 passed, 0 failed"
