# ROUTING FAULTS
# Opens by metal and the router's design-rule violations, counted for the flow's gate. Sourced with
# the routed database loaded, or read on its own from FAULTS_ODB.
if {[info exists ::env(FAULTS_ODB)]} {
  read_db $::env(FAULTS_ODB)
}
set opens [check_wiring]
drt::check_drc -output_file $::env(ECO_REPORT_DIR)/drc.rpt
set handle [open $::env(ECO_REPORT_DIR)/drc.rpt]
set violations [regexp -all -line {^\s*violation type} [read $handle]]
close $handle
set handle [open $::env(ECO_REPORT_DIR)/faults.txt w]
puts $handle "opens $opens"
puts $handle "drc_violations $violations"
close $handle
