# PLACED TIMING AND FIGURES
# Reads a placed database at the slow corner with the level's constraints (scan flops, clock gates,
# derates and uncertainty as the SDC gives them), estimates wires from placement, and writes the
# reports, a figures file and the DEF.

set reports $::env(REPORT_DIR)
file mkdir $reports

foreach lib $::env(REPORT_LIBS) {
  read_liberty $lib
}
read_db $::env(REPORT_ODB)
read_sdc $::env(REPORT_SDC)
source $::env(SET_RC_TCL)
estimate_parasitics -placement

# TIMING
# Paths are reported by kind, so that a port budget does not hide a loop between registers.
set registers [all_registers]
set inputs [lsearch -all -inline -not [all_inputs] [get_ports -quiet {clk_core clk_pcie}]]
dict set kinds reg2reg [list -from $registers -to $registers]
dict set kinds in2reg [list -from $inputs -to $registers]
dict set kinds reg2out [list -from $registers -to [all_outputs]]

# The bank's scheduler loop (age-matrix eligibility, oldest-first pick, column clear) starts and ends in
# the registers of the bank master.
if {$::env(REPORT_LOOP) ne ""} {
  set loop [get_cells -quiet $::env(REPORT_LOOP) -filter "is_sequential == true"]
  dict set kinds loop [list -from $loop -to $loop]
}

report_checks -path_delay max -group_path_count 20 -fields {slew cap fanout} -digits 1 \
  > $reports/setup_paths.rpt
report_checks -path_delay min -group_path_count 10 -digits 1 > $reports/hold_paths.rpt
report_check_types -max_slew -max_capacitance -max_fanout -violators > $reports/electrical.rpt

# Worst slack among paths; find_timing_paths returns them by path group, not by slack.
proc worst_of {paths} {
  set worst ""
  foreach path $paths {
    set slack [get_property $path slack]
    if {$worst eq "" || $slack < $worst} {
      set worst $slack
    }
  }
  return $worst
}

set figures [open $reports/figures.txt w]
puts $figures "wns_ps [format %.1f [worst_slack -max]]"
puts $figures "tns_ps [format %.1f [total_negative_slack -max]]"
puts $figures "hold_wns_ps [format %.1f [worst_slack -min]]"
foreach clock [all_clocks] {
  set name [get_name $clock]
  set ends [all_registers -clock $clock -data_pins]
  if {[llength $ends] > 0 && ![catch {find_timing_paths -path_delay max -group_path_count 1 -to $ends} paths] &&
      [llength $paths] > 0} {
    puts $figures "wns_${name}_ps [format %.1f [worst_of $paths]]"
  }
}
dict for {kind points} $kinds {
  if {[catch {find_timing_paths -path_delay max -group_path_count 1 {*}$points} paths]} {
    continue
  }
  if {[llength $paths] > 0} {
    puts $figures "wns_${kind}_ps [format %.1f [worst_of $paths]]"
  }
  report_checks -path_delay max {*}$points -group_path_count 10 -endpoint_path_count 1 \
    -fields {slew cap fanout} -digits 1 > $reports/setup_$kind.rpt
}

# AREA AND UTILIZATION
set block [ord::get_db_block]
set dbu [$block getDbUnitsPerMicron]
set core [$block getCoreArea]
set core_area [expr {double([$core dx]) * [$core dy] / $dbu / $dbu}]
set cell_area 0.0
set macro_area 0.0
set cells 0
set flops 0
set slvt 0
foreach inst [$block getInsts] {
  set master [$inst getMaster]
  set area [expr {double([$master getWidth]) * [$master getHeight] / $dbu / $dbu}]
  if {[$master isBlock]} {
    set macro_area [expr {$macro_area + $area}]
    continue
  }
  set cell_area [expr {$cell_area + $area}]
  if {[$master getType] in {CORE_WELLTAP ENDCAP_PRE CORE_SPACER}} {
    continue
  }
  incr cells
  set name [$master getName]
  if {[string match SDF* $name]} {
    incr flops
  }
  if {[string match *_SL $name]} {
    incr slvt
  }
}
puts $figures "core_area_um2 [format %.1f $core_area]"
puts $figures "cell_area_um2 [format %.1f $cell_area]"
puts $figures "macro_area_um2 [format %.1f $macro_area]"
puts $figures "utilization_pct [format %.1f [expr {100.0 * ($cell_area + $macro_area) / $core_area}]]"
puts $figures "placed_cells $cells"
puts $figures "scan_flops $flops"
puts $figures "slvt_pct [format %.1f [expr {$cells > 0 ? 100.0 * $slvt / $cells : 0}]]"
close $figures

write_def $::env(REPORT_DEF)
