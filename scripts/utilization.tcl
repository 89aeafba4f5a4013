read_db $::env(UTIL_ODB)
set block [ord::get_db_block]
set dbu [$block getDbUnitsPerMicron]
set core [$block getCoreArea]

set area 0.0
set cells 0
set slvt 0
set rvt 0
foreach inst [$block getInsts] {
  set master [$inst getMaster]
  set area [expr {$area + double([$master getWidth]) * [$master getHeight]}]
  if {[$master isBlock] || [$master getType] in {CORE_WELLTAP ENDCAP_PRE}} {
    continue
  }
  incr cells
  if {[string match *_SL [$master getName]]} {
    incr slvt
  } elseif {[string match *_R [$master getName]]} {
    incr rvt
  }
}

set output [open $::env(UTIL_OUT) w]
puts $output [format "utilization_pct %.1f" [expr {100.0 * $area / ([$core dx] * double([$core dy]))}]]
puts $output [format "core_area_um2 %.1f" [expr {double([$core dx]) * [$core dy] / $dbu / $dbu}]]
puts $output "cells $cells"
puts $output [format "slvt_pct %.1f" [expr {$cells > 0 ? 100.0 * $slvt / $cells : 0.0}]]
puts $output [format "rvt_pct %.1f" [expr {$cells > 0 ? 100.0 * $rvt / $cells : 0.0}]]
close $output
