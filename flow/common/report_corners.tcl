# TIMING AT EVERY CORNER
# Sourced with the design, both corners, the constraints and parasitics loaded; writes its reports and
# a figures file into $report_dir.
file mkdir $report_dir
set figures [open $report_dir/figures.txt w]

# Worst slack among paths; find_timing_paths returns them by path group, not by slack.
proc worst_path_slack {paths} {
  set worst ""
  foreach path $paths {
    set slack [get_property $path slack]
    if {$worst eq "" || $slack < $worst} {
      set worst $slack
    }
  }
  return $worst
}

set loop {}
if {[info exists ::env(REPORT_LOOP)] && $::env(REPORT_LOOP) ne ""} {
  set loop [get_cells -quiet $::env(REPORT_LOOP) -filter "is_sequential == true"]
}

foreach corner $::env(CORNERS) {
  puts $figures "${corner}_wns_ps [format %.1f [worst_slack -max -corner $corner]]"
  puts $figures "${corner}_tns_ps [format %.1f [total_negative_slack -max -corner $corner]]"
  puts $figures "${corner}_hold_wns_ps [format %.1f [worst_slack -min -corner $corner]]"
  puts $figures "${corner}_hold_tns_ps [format %.1f [total_negative_slack -min -corner $corner]]"
  if {[llength $loop] > 0} {
    set paths [find_timing_paths -path_delay max -from $loop -to $loop -group_path_count 1 -corner $corner]
    if {[llength $paths] > 0} {
      puts $figures "${corner}_loop_ps [format %.1f [worst_path_slack $paths]]"
    }
    report_checks -path_delay max -from $loop -to $loop -corner $corner -fields {slew cap fanout} -digits 1 \
      > $report_dir/${corner}_loop.rpt
  }
  report_checks -path_delay max -group_path_count 10 -corner $corner -fields {slew cap fanout} -digits 1 \
    > $report_dir/${corner}_setup.rpt
  report_checks -path_delay min -group_path_count 10 -corner $corner -digits 1 > $report_dir/${corner}_hold.rpt
  report_clock_skew -corner $corner -digits 1 > $report_dir/${corner}_skew.rpt
  report_clock_latency -corner $corner -digits 1 > $report_dir/${corner}_latency.rpt
}

# CLOCK ARRIVAL AT THE REGISTERS
# Midway between early and late arrival at each register clock pin, as the port budgets count it.
foreach clock [all_clocks] {
  set name [get_name $clock]
  dict for {corner pins} [::clock_arrival::sinks $name] {
    set arrivals [lsort -real [dict values $pins]]
    set mean [expr {[tcl::mathop::+ {*}$arrivals] / [llength $arrivals]}]
    puts $figures "${corner}_${name}_insertion_min_ps [format %.1f [lindex $arrivals 0]]"
    puts $figures "${corner}_${name}_insertion_mean_ps [format %.1f $mean]"
    puts $figures "${corner}_${name}_insertion_max_ps [format %.1f [lindex $arrivals end]]"
    puts $figures "${corner}_${name}_spread_ps [format %.1f [expr {[lindex $arrivals end] - [lindex $arrivals 0]}]]"
  }
}
report_check_types -max_slew -max_capacitance -max_fanout -violators > $report_dir/electrical.rpt

# CELLS
set block [ord::get_db_block]
set dbu [$block getDbUnitsPerMicron]
set cell_area 0.0
set cells 0
set clock_cells 0
set hold_cells 0
foreach inst [$block getInsts] {
  set master [$inst getMaster]
  if {[$master isBlock] || [$master getType] in {CORE_WELLTAP ENDCAP_PRE CORE_SPACER}} {
    continue
  }
  set cell_area [expr {$cell_area + double([$master getWidth]) * [$master getHeight] / $dbu / $dbu}]
  incr cells
  if {[string match clkbuf* [$inst getName]] || [string match clkinv* [$inst getName]]} {
    incr clock_cells
  }
  if {[string match hold* [$inst getName]]} {
    incr hold_cells
  }
}
puts $figures "cell_area_um2 [format %.1f $cell_area]"
puts $figures "placed_cells $cells"
puts $figures "clock_tree_cells $clock_cells"
puts $figures "hold_buffers $hold_cells"
close $figures
