# Planted case for scripts/hold_buffers.tcl: a copy of a database with a
# buffer named as the timing repair names hold buffers in front of each of
# the first PLANT_COUNT SI pins.
# usage: ODB=... PLANT_COUNT=N OUT_ODB=... openroad -no_init -no_splash -exit scripts/plant_hold.tcl
foreach name {ODB PLANT_COUNT OUT_ODB} {
  if {![info exists ::env($name)] || $::env($name) eq ""} {
    puts "FAIL $name is not set"
    exit 1
  }
}
read_db $::env(ODB)
set block [ord::get_db_block]
set master [[ord::get_db] findMaster BUFx2_ASAP7_75t_R]
set planted 0
foreach inst [$block getInsts] {
  if {$planted >= $::env(PLANT_COUNT)} {
    break
  }
  set si [$inst findITerm SI]
  if {$si eq "NULL" || [$si getNet] eq "NULL"} {
    continue
  }
  set net [$si getNet]
  set buffer [odb::dbInst_create $block $master hold[expr {900000000 + $planted}]]
  set inner [odb::dbNet_create $block planted_hold_net_$planted]
  $si disconnect
  $si connect $inner
  [$buffer findITerm A] connect $net
  [$buffer findITerm Y] connect $inner
  lassign [$inst getLocation] x y
  $buffer setLocation $x $y
  $buffer setPlacementStatus PLACED
  incr planted
}
if {$planted < $::env(PLANT_COUNT)} {
  puts "FAIL only $planted SI pins to plant on"
  exit 1
}
file mkdir [file dirname $::env(OUT_ODB)]
write_db $::env(OUT_ODB)
puts "planted $planted hold buffers on SI pins"
