# CLOCK
set core_period 851
create_clock -name clk_core -period $core_period [get_ports clk_core]
set_clock_uncertainty -setup 25 [get_clocks clk_core]
set_clock_uncertainty -hold 8 [get_clocks clk_core]

# TEST CONTROLS
# The top holds scan enable, test mode and the chain inputs low outside test.
set_case_analysis 0 [get_ports scan_en]
set_case_analysis 0 [get_ports scan_mode]
set_case_analysis 0 [get_ports {scan_in[*]}]

source [file join [file dirname [info script]] tmb_bank.common.sdc]

# SCAN OUTPUTS
set_output_delay -max $core_budget {*}$core_clock [get_ports {scan_out[*]}]
set_output_delay -min 0 {*}$core_clock [get_ports {scan_out[*]}]
