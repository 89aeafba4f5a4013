source $::env(FLOW_DIR)/common/repair_place.tcl

# BANK MASTER REGION
# The region records where the scheduler settled: the box of the middle 80% of its cells. The ECO
# places its new cells there, in the sites that the padding kept free.
set block [ord::get_db_block]
set xs {}
set ys {}
foreach inst [$block getInsts] {
  if {[string match u_master.* [$inst getName]]} {
    lassign [$inst getLocation] x y
    lappend xs $x
    lappend ys $y
  }
}
set xs [lsort -integer $xs]
set ys [lsort -integer $ys]
set count [llength $xs]
set region [odb::dbRegion_create $block bank_master]
$region setRegionType SUGGESTED
odb::dbBox_create $region [lindex $xs [expr {int(0.1 * $count)}]] [lindex $ys [expr {int(0.1 * $count)}]] \
  [lindex $xs [expr {int(0.9 * $count)}]] [lindex $ys [expr {int(0.9 * $count)}]]
