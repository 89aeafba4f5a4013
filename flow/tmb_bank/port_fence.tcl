# LOOKUP PORT REGISTERS
# The two lookup register sets and their select drive the lk_ pins on the east edge through one
# multiplexer, within the 30% of the period that the partition keeps. Left to the placer they settle
# by the slots that feed them, about 100 um from the pins, and the wire alone then misses the budget.
# A fence holds them beside the pins; the slots' path into them has the whole cycle.
set block [ord::get_db_block]
set dbu [$block getDbUnitsPerMicron]

set fence_cells {}
set cell_area 0
foreach inst [$block getInsts] {
  if {[string match $::env(PORT_FENCE_CELLS) [$inst getName]]} {
    lappend fence_cells $inst
    set master [$inst getMaster]
    set cell_area [expr {$cell_area + double([$master getWidth]) * [$master getHeight]}]
  }
}
if {[llength $fence_cells] == 0} {
  utl::error FLW 931 "No cell matches $::env(PORT_FENCE_CELLS)."
}

# The fence spans the pins' height on the east side of the core, at the density set for it.
set pin_low ""
set pin_high ""
foreach bterm [$block getBTerms] {
  if {[string match $::env(PORT_FENCE_PINS) [$bterm getName]]} {
    set box [$bterm getBBox]
    if {$pin_low eq "" || [$box yMin] < $pin_low} {
      set pin_low [$box yMin]
    }
    if {$pin_high eq "" || [$box yMax] > $pin_high} {
      set pin_high [$box yMax]
    }
  }
}
set core [$block getCoreArea]
set row_height [[lindex [$block getRows] 0] getSite]
set row_height [$row_height getHeight]
set low [expr {max([$core yMin], $pin_low - $row_height)}]
set high [expr {min([$core yMax], $pin_high + $row_height)}]
set width [expr {int(ceil($cell_area / $::env(PORT_FENCE_DENSITY) / ($high - $low)))}]
set east [$core xMax]
set west [expr {$east - $width}]

set region [odb::dbRegion_create $block port_fence]
$region setRegionType EXCLUSIVE
odb::dbBox_create $region $west $low $east $high
set group [odb::dbGroup_create $region port_fence]
foreach inst $fence_cells {
  $group addInst $inst
}
puts [format "port_fence: %d cells in %.2f x %.2f um at the east edge" [llength $fence_cells] \
  [expr {double($width) / $dbu}] [expr {double($high - $low) / $dbu}]]
