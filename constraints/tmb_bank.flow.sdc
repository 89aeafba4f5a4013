# CLOCK
set core_period 851
create_clock -name clk_core -period $core_period [get_ports clk_core]
set_clock_uncertainty -setup 25 [get_clocks clk_core]
set_clock_uncertainty -hold 8 [get_clocks clk_core]

source [file join [file dirname [info script]] tmb_bank.common.sdc]

# TEST PORTS
# Only the routed ECO's design repair reads this file; every other step reads the
# functional file. Scan enable and test mode stay free, so the repair sees the slew of
# the scan enable nets; sign-off holds them by case analysis.
set_input_delay -max $core_budget {*}$core_clock [get_ports {scan_en scan_in[*]}]
set_input_delay -min 0 {*}$core_clock [get_ports {scan_en scan_in[*]}]
set_output_delay -max $core_budget {*}$core_clock [get_ports {scan_out[*]}]
set_output_delay -min 0 {*}$core_clock [get_ports {scan_out[*]}]

# Test mode is static, set before a test and never changed during one, so it starts no path.
set_false_path -from [get_ports scan_mode]
