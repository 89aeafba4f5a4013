# MACRO PROCEDURES

# Block instances of one master, in instance-name order.
proc macros_of_master {master_name} {
  set found {}
  foreach inst [[ord::get_db_block] getInsts] {
    set master [$inst getMaster]
    if {[$master isBlock] && [$master getName] eq $master_name} {
      lappend found [list [$inst getName] $inst]
    }
  }
  set insts {}
  foreach pair [lsort -dictionary -index 0 $found] {
    lappend insts [lindex $pair 1]
  }
  return $insts
}

proc macro_width {inst} {
  set master [$inst getMaster]
  return [expr {double([$master getWidth]) / [[ord::get_db_block] getDbUnitsPerMicron]}]
}

proc macro_height {inst} {
  set master [$inst getMaster]
  return [expr {double([$master getHeight]) / [[ord::get_db_block] getDbUnitsPerMicron]}]
}

# Macros keep their place through placement and legalisation.
proc fix_macros {} {
  foreach inst [[ord::get_db_block] getInsts] {
    if {[[$inst getMaster] isBlock]} {
      $inst setPlacementStatus FIRM
    }
  }
}

# A macro at a corner of the core, pulled inwards onto the M4 track step, so that its pins (M4, on the
# left edge) stand on tracks and the macro stays inside the core.
proc place_macro_on_tracks {inst x y} {
  set block [ord::get_db_block]
  set dbu [$block getDbUnitsPerMicron]
  set tracks [[$block findTrackGrid [[ord::get_db_tech] findLayer M4]] getGridY]
  set step [expr {double([lindex $tracks 1] - [lindex $tracks 0]) / $dbu}]
  set y [expr {$step * floor($y / $step + 1e-9)}]
  set x [expr {$step * floor($x / $step + 1e-9)}]
  place_macro -macro_name [$inst getName] -location [list $x $y] -orientation R0 -exact
}
