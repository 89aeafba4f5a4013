# SETTINGS FROM THE MAKEFILE
set top $::env(SYNTH_TOP)
set netlist $::env(SYNTH_NETLIST)
set reports $::env(SYNTH_REPORTS)
file mkdir $reports

set_thread_count $::env(SYNTH_THREADS)

# LIBRARIES
# Standard cells come first because the first library sets the time unit (ps); the macros follow.
foreach lib $::env(SYNTH_LIBS) {
  read_liberty $lib
}
foreach lib $::env(SYNTH_MACRO_LIBS) {
  read_liberty $lib
}
set_dont_use $::env(SYNTH_DONT_USE)

# DESIGN RULES
# Registers keep their names and polarity so that scan swap, equivalence and the sign-off rtl check can
# pair them with the RTL.
set_design_rules -same_polarity
set_register_policy keep
set_keep_registers

# RTL
set rtl_options [list -top $top -include $::env(SYNTH_INCLUDE)]
foreach module $::env(SYNTH_BLACKBOXES) {
  lappend rtl_options -blackbox $module
}
if {[info exists ::env(SYNTH_PARAMETERS)]} {
  foreach parameter $::env(SYNTH_PARAMETERS) {
    lappend rtl_options -parameter $parameter
  }
}
# Kept modules hold their cells under their instance path, so that the floorplan can find them.
foreach module $::env(SYNTH_KEEP_MODULES) {
  set_keep_hierarchy -in_place $module
}

read_rtl {*}$rtl_options {*}$::env(SYNTH_FILES)
link_design $top

# CLOCK GATES
# An instantiated gate whose enable is constant would otherwise be removed.
set clock_gates [get_cells -hierarchical -quiet *u_icg]
if {[llength $clock_gates] > 0} {
  set_dont_touch $clock_gates
}

# CONSTRAINTS
read_sdc -read_dir $::env(SYNTH_SDC_DIR) $::env(SYNTH_SDC)

# BUILD
synthesize
report_results
report_cell_usage -flat > $reports/cells.rpt
report_design_area > $reports/area.rpt
report_checks -path_count 20 -group_path_count 20 > $reports/paths.rpt
report_wns > $reports/wns.rpt
report_tns >> $reports/wns.rpt

write_netlist -flat -paths $netlist
