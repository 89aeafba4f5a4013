# DERATES
set_timing_derate -early -cell_delay 0.95
set_timing_derate -late -cell_delay 1.05
set_timing_derate -early -net_delay 0.95
set_timing_derate -late -net_delay 1.05

# DRIVE AND LOAD
# The partition's timing views are written without the driving cell, which the model would add to
# every arc from an input; the top then times its own drivers at the partition's pins.
if {![info exists ::timing_view] || !$::timing_view} {
  set_driving_cell -lib_cell BUFx2_ASAP7_75t_L -pin Y [all_inputs]
}
set_load 5 [all_outputs]

# CLOCK REFERENCES
source /opt/signoff/sdc.tcl
set core_clock [at_mean_arrival clk_core]
set pcie_clock [at_mean_arrival clk_pcie]

# PARTITION PORTS
# A port toward the banks or the top crosses in one cycle, of which this side keeps 30%
# and the rest counts as outside.
set core_budget [expr {0.70 * $core_period}]
set pcie_budget [expr {0.70 * $pcie_period}]

set core_inputs [get_ports -filter "direction == input" {rst_core_n lk_* inv_clear cfg_*}]
set_input_delay -max $core_budget {*}$core_clock $core_inputs
# Every input is driven by a register on the other side, whose clock-to-output at the fast corner
# (about 27 ps with the early derate) stays above the 25 ps that the inputs' hold counts.
set core_hold_budget 25
set_input_delay -min $core_hold_budget {*}$core_clock $core_inputs

set core_outputs [get_ports -filter "direction == output" {lk_* xm_*}]
set_output_delay -max $core_budget {*}$core_clock $core_outputs
set_output_delay -min 0 {*}$core_clock $core_outputs

set_input_delay -max $pcie_budget {*}$pcie_clock [get_ports rst_pcie_n]
set_input_delay -min 0 {*}$pcie_clock [get_ports rst_pcie_n]

# ATS PORTS
# The top passes these straight to its east pins, so the chip's 500 ps outside and
# about 50 ps of top-level wire count as outside here.
set ats_budget [expr {0.55 * $pcie_period}]

set ats_inputs [get_ports -filter "direction == input" {ats_*}]
set_input_delay -max $ats_budget {*}$pcie_clock $ats_inputs
set_input_delay -min 0 {*}$pcie_clock $ats_inputs

set ats_outputs [get_ports -filter "direction == output" {ats_*}]
set_output_delay -max $ats_budget {*}$pcie_clock $ats_outputs
set_output_delay -min 0 {*}$pcie_clock $ats_outputs

# SCAN CHAINS
# Chains 0 to 5 shift on clk_core and chains 6 and 7 on clk_pcie.
set core_scan_in [get_ports {scan_in[0] scan_in[1] scan_in[2] scan_in[3] scan_in[4] scan_in[5]}]
set pcie_scan_in [get_ports {scan_in[6] scan_in[7]}]
set core_scan_out [get_ports {scan_out[0] scan_out[1] scan_out[2] scan_out[3] scan_out[4] scan_out[5]}]
set pcie_scan_out [get_ports {scan_out[6] scan_out[7]}]

# CLOCK CROSSINGS
# clk_core and clk_pcie are asynchronous and meet only in two-flop synchronizers and
# in the words of the ATS FIFOs, which are read only once their Gray pointer has
# passed a synchronizer. Clock groups would leave those paths unbounded, so each is
# bounded to the shorter period (851 ps in functional mode). That keeps the bits of a
# Gray pointer within one period of the sending clock, so the reader never sees two
# codes mixed, and keeps the wire into a first stage short, so it has most of a cycle
# to settle. In shift the flops take only their chain inputs and the bound is the
# shift period, which the tester's reset input (7 ns outside) can meet. Hold means
# nothing between the clocks and is dropped.
set crossing_bound [expr {min($core_period, $pcie_period)}]
set_max_delay -ignore_clock_latency -from [get_clocks clk_pcie] -to [get_clocks clk_core] $crossing_bound
set_max_delay -ignore_clock_latency -from [get_clocks clk_core] -to [get_clocks clk_pcie] $crossing_bound
set_false_path -hold -from [get_clocks clk_pcie] -to [get_clocks clk_core]
set_false_path -hold -from [get_clocks clk_core] -to [get_clocks clk_pcie]
