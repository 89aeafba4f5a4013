# DERATES
set_timing_derate -early -cell_delay 0.95
set_timing_derate -late -cell_delay 1.05
set_timing_derate -early -net_delay 0.95
set_timing_derate -late -net_delay 1.05

# The memories have a typical view only, which is used at every corner, so they take 10%.
set_timing_derate -early -cell_delay 0.90 [get_lib_cells */fakeram_256x128]
set_timing_derate -late -cell_delay 1.10 [get_lib_cells */fakeram_256x128]
set_timing_derate -early -cell_delay 0.90 [get_lib_cells */fakeregfile_64x64]
set_timing_derate -late -cell_delay 1.10 [get_lib_cells */fakeregfile_64x64]

# DRIVE AND LOAD
set_driving_cell -lib_cell BUFx2_ASAP7_75t_L -pin Y [all_inputs]
set_load 5 [all_outputs]

# PARTITION PORTS
# Every port is a flop on this side and a flop on the other, with a whole cycle of top-level wire
# between, so this side keeps a quarter of the period and the rest counts as outside.
source /opt/signoff/sdc.tcl
set core_clock [at_mean_arrival clk_core]
set core_budget [expr {0.75 * $core_period}]

set bank_inputs [get_ports -filter "direction == input" {rst_core_n in_* out_* cfg_* qry_* lk_* xm_*}]
set_input_delay -max $core_budget {*}$core_clock $bank_inputs
set_input_delay -min 0 {*}$core_clock $bank_inputs

set bank_outputs [get_ports -filter "direction == output" {in_* out_* qry_* lk_* inv_done}]
set_output_delay -max $core_budget {*}$core_clock $bank_outputs
set_output_delay -min 0 {*}$core_clock $bank_outputs
