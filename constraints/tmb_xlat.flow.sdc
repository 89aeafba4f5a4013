# CLOCKS
set core_period 851
set pcie_period 1000
create_clock -name clk_core -period $core_period [get_ports clk_core]
create_clock -name clk_pcie -period $pcie_period [get_ports clk_pcie]
set_clock_uncertainty -setup 25 [all_clocks]
set_clock_uncertainty -hold 8 [all_clocks]

source [file join [file dirname [info script]] tmb_xlat.common.sdc]

# TEST PORTS
# Only the routed ECO's design repair reads this file; every other step reads the
# functional file. Scan enable and test mode stay free, so the repair sees the slew of
# the scan enable nets; sign-off holds them by case analysis.
set_input_delay -max $core_budget {*}$core_clock $core_scan_in
set_input_delay -min 0 {*}$core_clock $core_scan_in
set_input_delay -max $pcie_budget {*}$pcie_clock $pcie_scan_in
set_input_delay -min 0 {*}$pcie_clock $pcie_scan_in
set_output_delay -max $core_budget {*}$core_clock $core_scan_out
set_output_delay -min 0 {*}$core_clock $core_scan_out
set_output_delay -max $pcie_budget {*}$pcie_clock $pcie_scan_out
set_output_delay -min 0 {*}$pcie_clock $pcie_scan_out

# Scan enable reaches the flops of both clocks and is timed against each. Test mode
# is static, set before a test and never changed during one, so it starts no path.
set_input_delay -max $core_budget {*}$core_clock [get_ports scan_en]
set_input_delay -min 0 {*}$core_clock [get_ports scan_en]
set_input_delay -max $pcie_budget {*}$pcie_clock -add_delay [get_ports scan_en]
set_input_delay -min 0 {*}$pcie_clock -add_delay [get_ports scan_en]
set_false_path -from [get_ports scan_mode]
