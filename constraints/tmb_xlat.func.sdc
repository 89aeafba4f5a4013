# CLOCKS
set core_period 851
set pcie_period 1000
create_clock -name clk_core -period $core_period [get_ports clk_core]
create_clock -name clk_pcie -period $pcie_period [get_ports clk_pcie]
set_clock_uncertainty -setup 25 [all_clocks]
set_clock_uncertainty -hold 8 [all_clocks]

# TEST CONTROLS
# The top holds scan enable, test mode and the chain inputs low outside test.
set_case_analysis 0 [get_ports scan_en]
set_case_analysis 0 [get_ports scan_mode]
set_case_analysis 0 [get_ports {scan_in[*]}]

source [file join [file dirname [info script]] tmb_xlat.common.sdc]

# SCAN OUTPUTS
set_output_delay -max $core_budget {*}$core_clock $core_scan_out
set_output_delay -min 0 {*}$core_clock $core_scan_out
set_output_delay -max $pcie_budget {*}$pcie_clock $pcie_scan_out
set_output_delay -min 0 {*}$pcie_clock $pcie_scan_out
