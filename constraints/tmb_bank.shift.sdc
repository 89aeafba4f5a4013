# CLOCK
set core_period 10000
create_clock -name clk_core -period $core_period [get_ports clk_core]
set_clock_uncertainty -setup 25 [get_clocks clk_core]
set_clock_uncertainty -hold 8 [get_clocks clk_core]

# TEST CONTROLS
# The top holds scan enable and test mode high in shift, so every clock gate is open
# and the scan flops take their chain inputs.
set_case_analysis 1 [get_ports scan_en]
set_case_analysis 1 [get_ports scan_mode]

source [file join [file dirname [info script]] tmb_bank.common.sdc]

# SCAN CHAINS
set_input_delay -max $core_budget {*}$core_clock [get_ports {scan_in[*]}]
set_input_delay -min 0 {*}$core_clock [get_ports {scan_in[*]}]
set_output_delay -max $core_budget {*}$core_clock [get_ports {scan_out[*]}]
set_output_delay -min 0 {*}$core_clock [get_ports {scan_out[*]}]
