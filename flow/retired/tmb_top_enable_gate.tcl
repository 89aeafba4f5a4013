# Section of the top's last fixes for the layout of r132, after the reset pin's buffer and before the
# slew repair (flow/tmb_top/last_fixes.tcl at commit 64f8e3e). Later tops place the gate beside its
# load, so the flow no longer sources it.

# THE INGRESS CLOCK GATES' ENABLE GATE
# Placement put the OA331 that joins the banks' ready signals with bank_valid[2] into the strip
# between the lower and upper banks, while its late inputs come from the south strip and its load goes
# back there: the path from u_ingress.bank_valid[2] to the enables of the ingress west and main clock
# gates climbed 130 um over bank 1 and came down again, through three repeaters of its own. Sign-off
# read -3.9 ps at SS on the west gate's enable of r131 (+2.0 ps on the main gate's), 12.6 ps worse
# than the flow's extraction. The gate moves beside its load in the south strip at twice the drive,
# and the three repeaters of the climb go. The upper banks' ready wires, which had 135 ps to spare,
# then run 210 um down to it: bank 2's pin gets a BUFx12f beside it, and bank 3's BUFx6f repeater
# in the middle strip becomes a BUFx12f. These nets stay held in the slew repair below, whose
# buffering of them cost 20 ps on a trial. The names are those of this layout; the stage stops if the
# cells or their connections differ. A second pass finds the gate moved.
set block [ord::get_db_block]
proc fix_inst {name master} {
  set inst [[ord::get_db_block] findInst $name]
  if {$inst eq "NULL" || [[$inst getMaster] getName] ne $master} {
    error "last fixes: $name ($master) is not in this layout; the enable gate's move must be drawn again"
  }
  return $inst
}
proc fix_net_of {inst term} {
  set iterm [$inst findITerm $term]
  if {$iterm eq "NULL" || [$iterm getNet] eq "NULL"} {
    error "last fixes: [$inst getName]/$term is not connected"
  }
  return [$iterm getNet]
}
proc fix_loads {net} {
  set names {}
  foreach iterm [$net getITerms] {
    if {[$iterm isInputSignal]} {
      lappend names "[[$iterm getInst] getName]/[[$iterm getMTerm] getName]"
    }
  }
  return [lsort $names]
}
proc fix_driver {net} {
  foreach iterm [$net getITerms] {
    if {[$iterm isOutputSignal]} {
      return [$iterm getInst]
    }
  }
  error "last fixes: [$net getName] has no driving cell"
}
set enable_gate [[ord::get_db_block] findInst _051324_]
if {$enable_gate eq "NULL"} {
  error "last fixes: the enable gate _051324_ is not in this layout"
}
if {[$block findInst rebuffer20939] ne "NULL"} {
  fix_inst _051324_ OA331x1_ASAP7_75t_L
  set climb_up [fix_inst rebuffer31201 BUFx6f_ASAP7_75t_L]
  set climb_a [fix_inst rebuffer20939 BUFx6f_ASAP7_75t_L]
  set climb_b [fix_inst rebuffer29513 BUFx12f_ASAP7_75t_L]
  set expected [list \
    [fix_net_of $climb_up Y] {_051324_/A2 _051324_/A3} \
    [fix_net_of $enable_gate Y] {rebuffer20939/A} \
    [fix_net_of $climb_a Y] {rebuffer29513/A} \
    [fix_net_of $climb_b Y] {rebuffer29516/A}]
  foreach {net loads} $expected {
    if {[fix_loads $net] ne $loads} {
      error "last fixes: [$net getName] drives [fix_loads $net], not $loads"
    }
  }
  set climb [lmap inst [list $climb_up $climb_a $climb_b] {$inst getName}]
  remove_buffers {*}$climb
  foreach name $climb {
    if {[$block findInst $name] ne "NULL"} {
      error "last fixes: repeater $name was not removed"
    }
  }
  # The gate goes beside its load, a few microns towards its drivers.
  set load [lindex [lmap iterm [[fix_net_of $enable_gate Y] getITerms] {
    if {[$iterm isInputSignal]} { $iterm getInst } else { continue }
  }] 0]
  if {[$load getName] ne "rebuffer29516"} {
    error "last fixes: the gate drives [$load getName], not rebuffer29516"
  }
  set dbu [$block getDbUnitsPerMicron]
  lassign [$load getLocation] load_x load_y
  set x [expr {double($load_x) / $dbu - 6.0}]
  set y [expr {double($load_y) / $dbu}]
  replace_cell _051324_ OA331x2_ASAP7_75t_L
  place_inst -name _051324_ -location [list $x $y]
  puts [format "last fixes: enable gate %s moved to (%.2f, %.2f) beside %s" [$enable_gate getName] $x $y [$load getName]]
  # The upper banks' ready wires now run 210 um down to the gate. Bank 2's pin gets a repeater beside
  # it, and bank 3's repeater in the middle strip grows.
  set ready_a [fix_net_of $enable_gate A1]
  set ready_b [fix_net_of $enable_gate B1]
  set bank [fix_driver $ready_a]
  set repeater [fix_driver $ready_b]
  if {[$bank getName] ne "u_bank2" || [$repeater getName] ne "rebuffer19163" \
      || [[$repeater getMaster] getName] ne "BUFx6f_ASAP7_75t_L"} {
    error "last fixes: the gate's A1 and B1 are driven by [$bank getName] and [$repeater getName]"
  }
  set ready_buffer [insert_buffer -buffer_cell BUFx12f_ASAP7_75t_L -load_pins [get_pins _051324_/A1] \
    -buffer_name ingress_ready_repeater -net_name ingress_ready_repeated]
  lassign [[$bank findITerm in_ready] getAvgXY] found pin_x pin_y
  place_inst -name [get_full_name $ready_buffer] \
    -location [list [expr {double($pin_x) / $dbu}] [expr {double($pin_y) / $dbu - 4.0}]]
  replace_cell rebuffer19163 BUFx12f_ASAP7_75t_L
}
if {[[$enable_gate getMaster] getName] ne "OA331x2_ASAP7_75t_L"} {
  error "last fixes: the enable gate is [[$enable_gate getMaster] getName] after its move"
}
