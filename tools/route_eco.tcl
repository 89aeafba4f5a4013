# TIMING ECO ON THE ROUTED DATABASE
# The router's own routed-timing repair sizes and buffers on extracted wires at both corners, routes
# the changed nets again, extracts again and takes back a round that lost. Fillers come out first
# and go back after.
define_corners {*}$::env(CORNERS)
foreach corner $::env(CORNERS) {
  foreach lib $::env([string toupper $corner]_LIBS) {
    read_liberty -corner $corner $lib
  }
}
read_db $::env(ECO_IN_ODB)
set_dont_use $::env(DONT_USE_CELLS)
source $::env(SET_RC_TCL)
source $::env(ASAP7_PLATFORM)/fastroute.tcl

set ::clock_tree_built 1
remove_fillers

# DESIGN RULES ON THE SCAN ENABLE TREE
# Under the functional constraints scan enable is a constant, whose nets carry no slew, so no repair
# sees them; sign-off found the bank's tree at 344 to 349 ps of slew against 320 at the slow corner.
# The flow's constraints, with scan enable free, time them for a repair with a margin, and the
# changed nets are routed again. The functional constraints follow.
# At the top a repair of every net buffered 2,378 long wires, ripped up 12,508 nets and left 1,589
# violations that its routing did not close, so the top repairs the scan enable tree alone
# (ECO_DESIGN_REPAIR scan_enable), every other net held: sign-off read 837 of its pins at up to
# 903 ps on r108, where the top's ECO had no design repair.
source $::env(FLOW_DIR)/common/scan_enable.tcl

if {$::env(ECO_DESIGN_REPAIR) ne "0"} {
  read_sdc $::env(FLOW_LEVEL_SDC)
  set_propagated_clock [all_clocks]
  set held {}
  if {$::env(ECO_DESIGN_REPAIR) eq "scan_enable"} {
    set tree [dict create]
    foreach net [scan_enable_nets] {
      dict set tree [$net getName] 1
    }
    foreach net [[ord::get_db_block] getNets] {
      if {![dict exists $tree [$net getName]] && ![$net isDoNotTouch]} {
        $net setDoNotTouch 1
        lappend held $net
      }
    }
    puts "eco: scan enable tree of [dict size $tree] nets repaired alone, [llength $held] nets held"
  }
  global_route -start_incremental
  estimate_parasitics -global_routing
  repair_design -slew_margin $::env(ECO_SLEW_MARGIN) -cap_margin $::env(ECO_SLEW_MARGIN)
  foreach net $held {
    $net setDoNotTouch 0
  }
  detailed_placement
  global_route -end_incremental
  detailed_route -bottom_routing_layer $::env(MIN_ROUTING_LAYER) -top_routing_layer $::env(MAX_ROUTING_LAYER)
}

read_sdc $::env(LEVEL_SDC)
set_propagated_clock [all_clocks]

repair_routed_timing -extract_args [list -ext_model_file $::env(ASAP7_PLATFORM)/rcx_patterns.rules] \
  -setup_margin $::env(ECO_SETUP_MARGIN) -hold_margin $::env(ECO_HOLD_MARGIN) \
  -route_args [list -bottom_routing_layer $::env(MIN_ROUTING_LAYER) -top_routing_layer $::env(MAX_ROUTING_LAYER)]
# A rerouted net can close a ring of wire (one clock leaf of the bank after r81's rebuild), which
# the wiring check counts as a fault. The router's finishing pass opens it.
if {[check_wiring] > 0} {
  finish_route
}
filler_placement $::env(FILL_CELLS)
global_connect
check_placement -verbose
write_db $::env(ECO_OUT_ODB)

source [file join [file dirname [info script]] routing_faults.tcl]
