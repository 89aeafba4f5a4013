# LAST FIXES ON THE ROUTED TOP
# What the routed ECO cannot see is mended here, with every other cell and net left as routed.
define_corners {*}$::env(CORNERS)
foreach corner $::env(CORNERS) {
  foreach lib $::env([string toupper $corner]_LIBS) {
    read_liberty -corner $corner $lib
  }
}
read_db $::env(FIX_IN_ODB)
set_dont_use $::env(DONT_USE_CELLS)
source $::env(SET_RC_TCL)
source $::env(ASAP7_PLATFORM)/fastroute.tcl
source $::env(FLOW_DIR)/common/legalize.tcl
set ::clock_tree_built 1
remove_fillers
global_route -start_incremental

# RESET PIN INTO ITS SYNCHRONIZER
# Shift mode times rst_pcie_n as the tester drives it, and no step of the flow reads that mode.
# Sign-off read -3.5 ps of hold at the fast corner into the synchronizer's first stage on r113,
# behind the two buffers that placement gives the pin, so that stage alone gets one more. A second
# pass finds the buffer in place.
if {[get_cells -quiet rst_pcie_n_sync_hold] eq ""} {
  set stage [get_pins {u_pcie_reset_sync.stage1$_DFF_P_/D}]
  set buffer [insert_buffer -buffer_cell BUFx2_ASAP7_75t_L -load_pins $stage \
    -buffer_name rst_pcie_n_sync_hold -net_name rst_pcie_n_sync_hold]
  set_dont_touch $buffer
}

# SLEW ON THE LISTED NETS
# The routed ECO repairs limits only where timing leads it, and sign-off read a few long wires over
# 320 ps that it left, mostly into scan inputs. The nets that the extracted report lists over the
# target are repaired with every other net held. A net that the repair leaves or builds over the
# target is listed by a second extraction and repaired in a second pass.
read_sdc $::env(LEVEL_SDC)
set_propagated_clock [all_clocks]
set listed [dict create]
set handle [open $::env(SLEW_NETS)]
foreach name [split [string trim [read $handle]] \n] {
  if {$name ne ""} {
    dict set listed $name 1
  }
}
close $handle
set held {}
foreach net [[ord::get_db_block] getNets] {
  if {![dict exists $listed [$net getName]] && ![$net isDoNotTouch]} {
    $net setDoNotTouch 1
    lappend held $net
  }
}
puts "last fixes: [dict size $listed] nets repaired for slew, [llength $held] nets held"
estimate_parasitics -global_routing
repair_design -slew_margin $::env(FIX_SLEW_MARGIN) -cap_margin $::env(FIX_SLEW_MARGIN)
foreach net $held {
  $net setDoNotTouch 0
}

legalize
global_route -end_incremental
detailed_route -bottom_routing_layer $::env(MIN_ROUTING_LAYER) -top_routing_layer $::env(MAX_ROUTING_LAYER)
filler_placement $::env(FILL_CELLS)
global_connect
check_placement -verbose
write_db $::env(FIX_OUT_ODB)
