# SETUP REPAIR ON THE PLACED DESIGN
# Sizing and buffering for setup on placement wires; hold is left to the clock tree stage, where the
# real clock arrivals are known.
source $::env(FLOW_DIR)/common/dont_use.tcl

# PORT BUFFERS KEPT
# Setup repair takes out an input's port buffer where that gains slack (31 lk_page inputs of the
# translation partition), which leaves the outside driver on the wire. Every input buffer is kept
# from here on at the size that the resize step gave it.
set kept 0
foreach bterm [[ord::get_db_block] getBTerms] {
  set net [$bterm getNet]
  if {[$bterm getIoType] ne "INPUT" || $net eq "NULL" || [$net getSigType] ne "SIGNAL"
      || [regexp {^(clk_|scan_)} [$bterm getName]]} {
    continue
  }
  set iterms [$net getITerms]
  if {[llength $iterms] != 1} {
    continue
  }
  set load [[lindex $iterms 0] getInst]
  if {[string match BUF* [[$load getMaster] getName]]} {
    $load setDoNotTouch 1
    incr kept
  }
}
puts "port buffers: $kept input buffers kept"

# SCAN ENABLE TREE KEPT
# Scan enable is a constant under these constraints, yet setup repair once put a buffer on a net of its
# tree that already had 64 loads (the translation partition after its inputs were buffered again).
# The tree's nets are left alone here; the routed ECO repairs them for slew with scan enable free.
source $::env(FLOW_DIR)/common/scan_enable.tcl
set scan_enable_nets [scan_enable_nets]
foreach net $scan_enable_nets {
  $net setDoNotTouch 1
}

# BANDS OF ROWS
# Legalizing drops the buffers that repair adds into the nearest band, so the bands are chosen again
# after each repair, and repair then mends what the moves cost.
if {[info exists ::env(BUFFER_BANDS_TCL)]} {
  source $::env(BUFFER_BANDS_TCL)
}

estimate_parasitics -placement
repair_timing -setup -repair_tns 100
if {[info exists ::env(BUFFER_BANDS_TCL)]} {
  foreach round {1 2} {
    source $::env(BUFFER_BANDS_TCL)
    estimate_parasitics -placement
    repair_timing -setup -repair_tns 100
  }
  source $::env(BUFFER_BANDS_TCL)
  estimate_parasitics -placement
}
foreach net $scan_enable_nets {
  $net setDoNotTouch 0
}
source $::env(FLOW_DIR)/common/legalize.tcl
legalize
estimate_parasitics -placement
