set level $::env(COUNT_LEVEL)
set odb $::env(COUNT_ODB)
set out $::env(COUNT_OUT)
file delete -force $out

if {![file exists $odb]} {
  puts "FAIL $level: $odb is missing"
  exit 1
}
read_db $odb
set block [ord::get_db_block]

# CELLS BY THRESHOLD FLAVOUR
# Taps, fill and end caps carry no logic and are left out. Blocks (memories, partitions) are counted
# by master, so that the top can add up its partitions' copies.
set physical {CORE_WELLTAP CORE_SPACER CORE_ANTENNACELL ENDCAP*}
set counts [dict create SL 0 L 0 R 0]
set unknown {}
set copies [dict create]
foreach inst [$block getInsts] {
  set master [$inst getMaster]
  if {[$master isBlock]} {
    dict incr copies [$master getName]
    continue
  }
  set type [$master getType]
  set skip 0
  foreach pattern $physical {
    if {[string match $pattern $type]} {
      set skip 1
    }
  }
  if {$skip} {
    continue
  }
  if {[regexp {_(SL|L|R)$} [$master getName] -> flavour]} {
    dict incr counts $flavour
  } else {
    lappend unknown [$master getName]
  }
}

# ROUTED OR NOT
set routed 0
foreach net [$block getNets] {
  if {[$net getWire] ne "NULL" && ![$net isSpecial]} {
    set routed 1
    break
  }
}

# FIGURES
set cells [expr {[dict get $counts SL] + [dict get $counts L] + [dict get $counts R] + [llength $unknown]}]
set handle [open $out w]
puts $handle "level $level"
puts $handle "database $odb"
puts $handle "routed $routed"
puts $handle "cells $cells"
puts $handle "slvt [dict get $counts SL]"
puts $handle "lvt [dict get $counts L]"
puts $handle "rvt [dict get $counts R]"
puts $handle "unknown [llength $unknown] [lrange [lsort -unique $unknown] 0 4]"
dict for {master count} $copies {
  puts $handle "copies $master $count"
}
close $handle
puts "$level: $cells cells ([dict get $counts SL] SLVT, [dict get $counts L] LVT, [dict get $counts R] RVT,\
  [llength $unknown] of no flavour) in $odb"
