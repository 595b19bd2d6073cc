set platform $::env(FLOW_HOME)/platforms/asap7
foreach library [glob $platform/lib/NLDM/asap7sc7p5t_*_{LVT,RVT,SLVT}_SS_nldm_*.lib*] {
  read_liberty $library
}
foreach macro {fakeram_256x128 fakeram_256x64 fakeram7_128x64} {
  read_liberty $platform/lib/NLDM/$macro.lib
}
read_db $::env(FLOW_DB)
set block [ord::get_db_block]
set dbu [$block getDbUnitsPerMicron]
set failures 0

proc fail {message} {
  puts "FAIL: $message"
  incr ::failures
}

# constraints of the mode
# OpenSTA passes no edge through a clock gate whose SE is held at 1, so in
# shift mode the gated flops are untimed here. Unconstrained endpoints are
# therefore judged in functional mode only, and the early sign-off run
# judges shift mode.
set mode $::env(FLOW_MODE)
sta::redirect_string_begin
read_sdc flow/ide_tx_$mode.sdc
if {$mode eq "func"} {
  check_setup -verbose -unconstrained_endpoints
}
set messages [sta::redirect_string_end]
puts $messages
foreach line [split $messages "\n"] {
  if {[regexp {not found|no valid objects|unconstrained endpoint} $line]} {
    fail "$mode: $line"
  }
}

# macros
set grid [[ord::get_db_tech] getManufacturingGrid]
set core [$block getCoreArea]
set macros {}
foreach inst [$block getInsts] {
  if {[[$inst getMaster] isBlock]} {
    lappend macros $inst
  }
}
foreach inst $macros {
  set name [$inst getName]
  set box [$inst getBBox]
  if {![$inst isFixed]} {
    fail "$name is not fixed"
  }
  if {[$box xMin] < [$core xMin] || [$box yMin] < [$core yMin] || [$box xMax] > [$core xMax] || [$box yMax] > [$core yMax]} {
    fail "$name lies outside the core"
  }
  lassign [$inst getOrigin] x y
  if {$x % $grid || $y % $grid} {
    fail "$name is off the manufacturing grid at ($x, $y)"
  }
  foreach other $macros {
    if {[string compare [$other getName] $name] <= 0} {
      continue
    }
    set second [$other getBBox]
    if {[$box xMin] < [$second xMax] && [$second xMin] < [$box xMax] && [$box yMin] < [$second yMax] && [$second yMin] < [$box yMax]} {
      fail "$name overlaps [$other getName]"
    }
  }
}

# supply pins
set unconnected 0
foreach inst [$block getInsts] {
  foreach iterm [$inst getITerms] {
    set type [[$iterm getMTerm] getSigType]
    if {$type ne "POWER" && $type ne "GROUND"} {
      continue
    }
    set net [$iterm getNet]
    if {$net eq "NULL" || [$net getSigType] ne $type} {
      incr unconnected
      if {$unconnected <= 10} {
        fail "[$inst getName]/[[$iterm getMTerm] getName] is not on a $type net"
      }
    }
  }
}
if {$unconnected > 10} {
  fail "$unconnected supply pins in all are not on a supply net"
}

puts "check_placed: [llength $macros] macros, $failures failures"
if {$failures} {
  exit 1
}
