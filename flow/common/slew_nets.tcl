# NETS OVER A SLEW TARGET
# The routed database is extracted and timed at the slow corner with the functional constraints, and
# every net with a pin over the target is listed. Extraction drops the router's patches, so the fix
# that follows reads the database again in a session of its own.
foreach lib $::env(SLOW_LIBS) {
  read_liberty $lib
}
read_db $::env(SLEW_ODB)
source $::env(SET_RC_TCL)
source $::env(EXTRACT_FOR_TIMING_TCL)
extract_for_timing
set ::clock_tree_built 1
read_sdc $::env(LEVEL_SDC)
set_propagated_clock [all_clocks]
set_max_transition $::env(SLEW_TARGET_PS) [current_design]
report_check_types -max_slew -violators > $::env(SLEW_REPORT)

set block [ord::get_db_block]
set nets [dict create]
set handle [open $::env(SLEW_REPORT)]
foreach line [split [read $handle] \n] {
  if {![regexp {^(\S+)\s+-?[0-9.]+\s+-?[0-9.]+\s+-[0-9.]+\s+\(VIOLATED\)} $line -> pin]} {
    continue
  }
  if {[string first / $pin] < 0} {
    set term [$block findBTerm $pin]
  } else {
    set term [$block findITerm $pin]
  }
  if {$term eq "NULL" || [$term getNet] eq "NULL"} {
    error "slew_nets: no net found for pin $pin"
  }
  dict set nets [[$term getNet] getName] 1
}
close $handle

set handle [open $::env(SLEW_NETS) w]
foreach net [dict keys $nets] {
  puts $handle $net
}
close $handle
puts "slew_nets: [dict size $nets] nets over $::env(SLEW_TARGET_PS) ps"
