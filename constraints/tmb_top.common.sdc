# DERATES
set_timing_derate -early -cell_delay 0.95
set_timing_derate -late -cell_delay 1.05
set_timing_derate -early -net_delay 0.95
set_timing_derate -late -net_delay 1.05

# DRIVE AND LOAD
# Timing views are written without the driving cell, which the model would add to every arc from
# an input.
if {![info exists ::timing_view] || !$::timing_view} {
  set_driving_cell -lib_cell BUFx2_ASAP7_75t_L -pin Y [all_inputs]
}
set_load 5 [all_outputs]

# CLOCK REFERENCES
# Port delays count from the mean clock arrival at the registers once the tree is built.
source /opt/signoff/sdc.tcl
set core_clock [at_mean_arrival clk_core]
set pcie_clock [at_mean_arrival clk_pcie]

# INGRESS AND EGRESS STREAMS
set stream_inputs [get_ports -filter "direction == input" {ing_* egr_*}]
set_input_delay -max 340 {*}$core_clock $stream_inputs
set_input_delay -min 0 {*}$core_clock $stream_inputs

set stream_outputs [get_ports -filter "direction == output" {ing_* egr_*}]
set_output_delay -max 340 {*}$core_clock $stream_outputs
set_output_delay -min 0 {*}$core_clock $stream_outputs

# ATS PORTS
set ats_inputs [get_ports -filter "direction == input" {ats_*}]
set_input_delay -max 500 {*}$pcie_clock $ats_inputs
set_input_delay -min 0 {*}$pcie_clock $ats_inputs

set ats_outputs [get_ports -filter "direction == output" {ats_*}]
set_output_delay -max 500 {*}$pcie_clock $ats_outputs
set_output_delay -min 0 {*}$pcie_clock $ats_outputs

# SCAN CHAINS
# Chains 46 and 47 (the translation partition's) and chain 60 (the top's own) shift
# on clk_pcie, every other chain on clk_core.
set pcie_chains {46 47 60}
set core_scan_in {}
set core_scan_out {}
set pcie_scan_in {}
set pcie_scan_out {}
for {set chain 0} {$chain < [llength [get_ports {scan_in[*]}]]} {incr chain} {
    if {$chain in $pcie_chains} {
        lappend pcie_scan_in "scan_in\[$chain\]"
        lappend pcie_scan_out "scan_out\[$chain\]"
    } else {
        lappend core_scan_in "scan_in\[$chain\]"
        lappend core_scan_out "scan_out\[$chain\]"
    }
}
set core_scan_in [get_ports $core_scan_in]
set core_scan_out [get_ports $core_scan_out]
set pcie_scan_in [get_ports $pcie_scan_in]
set pcie_scan_out [get_ports $pcie_scan_out]
