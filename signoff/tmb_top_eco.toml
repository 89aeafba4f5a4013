include = ["signoff/tmb_top.limits.toml", "signoff/tmb_top.power.toml", "signoff/tmb_top.coverage.toml"]
name = "tmb_top_eco"
patience = 6
# The design file and the RTL that it names are the patched copies that make eco-rtl writes.
design = "build/eco/design.json"

# The top's own layout is the frozen revision's; its GDS takes in the ECO bank's.
[files]
synth = "build/tmb_top/synth.v"
def = "build/tmb_top/final.def"
gds = "build/tmb_top_eco/final.gds"

# FROZEN LAYOUT
[frozen]
start = "build/tmb_top/final.def"
keep = ["ports", "netlist", "clock_tree", "logic", "placement", "base_layers", "pins", "pin_order", "outline"]
reason = "the ECO revision changes only the banks' scheduler; the top and the translation partition are the frozen revision's"

# ECO TARGETS
[[goal]]
figure = "cells_added"
max = 0

[[goal]]
figure = "cells_moved"
max = 0

# MODES
[[mode]]
name = "func"
sdc = ["constraints/tmb_top.func.sdc"]

[[mode]]
name = "shift"
sdc = ["constraints/tmb_top.shift.sdc"]

# PORT BUDGETS
# The stream and ATS budgets of functional mode are the specification's. These
# entries add what it leaves open: the drivers of the clocks and resets, the scan
# ports outside shift (the chain inputs change at the clock edge, so that repair
# pads the first flops' hold, and take no share of the cycle), and every port in shift.
[[timing.port]]
name = ["clk_core", "clk_pcie", "rst_core_n", "rst_pcie_n"]
modes = ["func"]
driver = "BUFx2_ASAP7_75t_L"

[[timing.port]]
name = "scan_*"
modes = ["func"]
input_ns = [0.0, 0.0]
output_ns = [0.0, 0.100]
driver = "BUFx2_ASAP7_75t_L"
load_ff = 5.0

[[timing.port]]
name = ["ing_*", "egr_*"]
modes = ["shift"]
input_ns = [0.0, 0.340]
output_ns = [0.0, 0.340]
driver = "BUFx2_ASAP7_75t_L"
load_ff = 5.0

[[timing.port]]
name = "ats_*"
modes = ["shift"]
input_ns = [0.0, 0.500]
output_ns = [0.0, 0.500]
driver = "BUFx2_ASAP7_75t_L"
load_ff = 5.0

# The tester drives the chains and the resets in shift, with a quarter of the period outside.
[[timing.port]]
name = ["scan_*", "rst_*"]
modes = ["shift"]
input_pct = [0.0, 25.0]
output_pct = [0.0, 25.0]
driver = "BUFx2_ASAP7_75t_L"
load_ff = 5.0

[[timing.port]]
name = ["clk_core", "clk_pcie"]
modes = ["shift"]
driver = "BUFx2_ASAP7_75t_L"

# HARDENED PARTITIONS
[[macro]]
name = "tmb_bank"
lef = "build/tmb_bank_eco/views/tmb_bank.lef"
gds = "build/tmb_bank_eco/final.gds"
# The ECO bank's own whole run judges this GDS and RTL.
report = "build/signoff/tmb_bank_eco/report.json"
lib = { slow = "build/tmb_bank_eco/views/tmb_bank_slow.lib", typical = "build/tmb_bank_eco/views/tmb_bank_typical.lib", fast = "build/tmb_bank_eco/views/tmb_bank_fast.lib" }

[[macro]]
name = "tmb_xlat"
lef = "build/tmb_xlat/views/tmb_xlat.lef"
gds = "build/tmb_xlat/final.gds"
lib = { slow = "build/tmb_xlat/views/tmb_xlat_slow.lib", typical = "build/tmb_xlat/views/tmb_xlat_typical.lib", fast = "build/tmb_xlat/views/tmb_xlat_fast.lib" }

# Each partition's power is the figure of its own sign-off run on the workload (runs/signoff.csv),
# the ECO revision's bank's for the banks.
[power]
macro_mw.tmb_bank = 55.3
macro_mw.tmb_xlat = 15.2

# The banks' memories, which the top simulates inside the banks' RTL.
[[macro]]
name = "fakeram_256x128"
model = ["macros/fakeram_256x128.v"]

[[macro]]
name = "fakeregfile_64x64"
model = ["macros/fakeregfile_64x64.v"]

# SCAN
[[inserted]]
hold = { scan_en = 0 }
ports = ["scan_in*", "scan_out*"]
stage = "layout"
reason = "the flow swaps in scan flops after the floorplan and stitches the chains after global placement"

# CROSSINGS
[[crossing]]
scheme = "reset"
from = ["rst_core_n", "rst_pcie_n"]
modes = ["func"]
reason = "outside pins, asserted asynchronously; each goes only into the first stage of its tmb_reset_sync, whose second stage drives the reset flops"
