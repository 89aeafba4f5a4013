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

# SCAN ENABLE FANOUT
# The tree that placement's repair builds can leave a net one load over SCAN_ENABLE_FANOUT (65 on
# the translation partition of r112: 64 flops and a buffer of the tree). The surplus loads, the
# tree's own cells first and then the flops nearest to them, move behind one more buffer. The new
# net's name differs from the buffer's, since a netlist cannot hold a cell and a wire of one name.
set block [ord::get_db_block]
set split_master [[ord::get_db] findMaster BUFx4_ASAP7_75t_L]
set splits 0
foreach net [scan_enable_nets] {
  set tree {}
  set flops {}
  foreach iterm [$net getITerms] {
    if {![$iterm isInputSignal]} {
      continue
    }
    if {[regexp {^(BUF|INV)} [[[$iterm getInst] getMaster] getName]]} {
      lappend tree $iterm
    } else {
      lappend flops $iterm
    }
  }
  set surplus [expr {[llength $tree] + [llength $flops] - $::env(SCAN_ENABLE_FANOUT)}]
  if {$surplus <= 0} {
    continue
  }
  lassign [[[lindex [concat $tree $flops] 0] getInst] getLocation] x y
  set ranked {}
  foreach iterm $flops {
    lassign [[$iterm getInst] getLocation] fx fy
    lappend ranked [list [expr {abs($fx - $x) + abs($fy - $y)}] $iterm]
  }
  set moved [lrange [concat $tree [lmap pair [lsort -integer -index 0 $ranked] {lindex $pair 1}]] 0 $surplus]
  set buffer [odb::dbInst_create $block $split_master scan_enable_split$splits]
  set split_net [odb::dbNet_create $block scan_enable_split_net$splits]
  $split_net setSigType SIGNAL
  [$buffer findITerm A] connect $net
  [$buffer findITerm Y] connect $split_net
  foreach iterm $moved {
    $iterm disconnect
    $iterm connect $split_net
  }
  $buffer setLocation $x $y
  $buffer setPlacementStatus PLACED
  incr splits
}
if {$splits > 0} {
  global_connect
}
puts "scan enable: $splits nets over $::env(SCAN_ENABLE_FANOUT) loads split"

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
