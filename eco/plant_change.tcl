read_db $::env(FROZEN_ODB)
set block [ord::get_db_block]
set dbu [$block getDbUnitsPerMicron]

switch $::env(CHANGE) {
  macro {
    # the first macro, 1 um to the east
    # A FIRM macro refuses a new origin, so it is made PLACED for the move.
    foreach inst [$block getInsts] {
      if {[[$inst getMaster] isBlock]} {
        set status [$inst getPlacementStatus]
        lassign [$inst getLocation] x y
        $inst setPlacementStatus PLACED
        $inst setLocation [expr {$x + $dbu}] $y
        $inst setPlacementStatus $status
        puts "moved [$inst getName] by 1 um in x"
        break
      }
    }
  }
  cells {
    # every fifteenth standard cell, one site to the east
    set site [[[lindex [$block getRows] 0] getSite] getWidth]
    set index 0
    set moved 0
    foreach inst [$block getInsts] {
      set master [$inst getMaster]
      if {[$master isBlock] || [$master getType] in {CORE_SPACER CORE_WELLTAP}
          || [regexp {^(FILLER|DECAP|TAPCELL)} [$master getName]]} {
        continue
      }
      if {[incr index] % 15 == 0} {
        lassign [$inst getLocation] x y
        $inst setLocation [expr {$x + $site}] $y
        incr moved
      }
    }
    puts "moved $moved standard cells by one site"
  }
  swap {
    # banned SLVT cells for their RVT twins, in place
    set handle [open $::env(BANNED)]
    set banned [dict create]
    foreach line [split [read $handle] "\n"] {
      if {[regexp {^(\S+)_ASAP7_75t_SL\s+slvt_below_x2$} $line -> base]} {
        dict set banned ${base}_ASAP7_75t_SL ${base}_ASAP7_75t_R
      }
    }
    close $handle
    set db [ord::get_db]
    set swapped 0
    foreach inst [$block getInsts] {
      set name [[$inst getMaster] getName]
      if {[dict exists $banned $name]} {
        set twin [$db findMaster [dict get $banned $name]]
        if {$twin ne "NULL" && [$inst swapMaster $twin]} {
          incr swapped
        }
      }
    }
    puts "swapped $swapped SLVT cells for RVT"
  }
  default {
    error "CHANGE must be macro, cells or swap"
  }
}

file mkdir [file dirname $::env(OUT_ODB)]
write_db $::env(OUT_ODB)
