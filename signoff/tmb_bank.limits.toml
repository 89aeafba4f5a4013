kind = "block"
kit = "asap7"
cells = 116000

[limits]
ir_drop_pct = 0.5

[routing]
top_layer = "M6"

[power]
macro_mw.fakeram_256x128 = 3.0
macro_mw.fakeregfile_64x64 = 1.5

[[timing.clock]]
name = "clk_core"
modes = ["func"]
period_ns = 0.851
uncertainty_ns = [0.008, 0.025]

[[timing.clock]]
name = "*"
modes = ["shift"]
period_ns = 10.0
uncertainty_ns = [0.008, 0.025]
