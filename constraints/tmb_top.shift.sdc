# CLOCKS
set core_period 10000
set pcie_period 10000
create_clock -name clk_core -period $core_period [get_ports clk_core]
create_clock -name clk_pcie -period $pcie_period [get_ports clk_pcie]
set_clock_uncertainty -setup 25 [all_clocks]
set_clock_uncertainty -hold 8 [all_clocks]

# TEST CONTROLS
# Shift mode: scan enable opens every clock gate and selects the chains, and test
# mode hands the pin resets straight to the registers.
set_case_analysis 1 [get_ports scan_en]
set_case_analysis 1 [get_ports scan_mode]

source [file join [file dirname [info script]] tmb_top.common.sdc]

# TESTER PORTS
# The tester drives the chains and the resets. A quarter of the shift period is
# left for the tester and the package on each side.
set tester_budget [expr {0.25 * $core_period}]

set_input_delay -max $tester_budget {*}$core_clock [get_ports rst_core_n]
set_input_delay -min 0 {*}$core_clock [get_ports rst_core_n]
set_input_delay -max $tester_budget {*}$pcie_clock [get_ports rst_pcie_n]
set_input_delay -min 0 {*}$pcie_clock [get_ports rst_pcie_n]

set_input_delay -max $tester_budget {*}$core_clock $core_scan_in
set_input_delay -min 0 {*}$core_clock $core_scan_in
set_input_delay -max $tester_budget {*}$pcie_clock $pcie_scan_in
set_input_delay -min 0 {*}$pcie_clock $pcie_scan_in

set_output_delay -max $tester_budget {*}$core_clock $core_scan_out
set_output_delay -min 0 {*}$core_clock $core_scan_out
set_output_delay -max $tester_budget {*}$pcie_clock $pcie_scan_out
set_output_delay -min 0 {*}$pcie_clock $pcie_scan_out
