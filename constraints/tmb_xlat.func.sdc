# CLOCKS
set core_period 851
set pcie_period 1000
create_clock -name clk_core -period $core_period [get_ports clk_core]
create_clock -name clk_pcie -period $pcie_period [get_ports clk_pcie]
set_clock_uncertainty -setup 25 [all_clocks]
set_clock_uncertainty -hold 8 [all_clocks]

# TEST CONTROLS
# The top holds scan enable and test mode low outside test.
set_case_analysis 0 [get_ports scan_en]
set_case_analysis 0 [get_ports scan_mode]

source [file join [file dirname [info script]] tmb_xlat.common.sdc]

# SCAN CHAINS
# The chain inputs reach only the scan inputs of the first flops, which scan enable
# keeps out of the registers. They are timed as in shift, so that repair pads the hold
# of those first flops in the functional constraints too.
set_input_delay -max $core_budget {*}$core_clock $core_scan_in
set_input_delay -min 0 {*}$core_clock $core_scan_in
set_input_delay -max $pcie_budget {*}$pcie_clock $pcie_scan_in
set_input_delay -min 0 {*}$pcie_clock $pcie_scan_in
set_output_delay -max $core_budget {*}$core_clock $core_scan_out
set_output_delay -min 0 {*}$core_clock $core_scan_out
set_output_delay -max $pcie_budget {*}$pcie_clock $pcie_scan_out
set_output_delay -min 0 {*}$pcie_clock $pcie_scan_out
