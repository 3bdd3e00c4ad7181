kind = "block"
kit = "asap7"
cells = 56000

[[timing.clock]]
name = "clk"
modes = ["func"]
period_ns = 0.8
uncertainty_ns = [0.008, 0.024]

[[timing.clock]]
name = "clk"
modes = ["shift"]
period_ns = 5.0
uncertainty_ns = [0.008, 0.024]

[limits]
ir_drop_pct = 0.4

[routing]
top_layer = "M7"

[power]
corner = "SS"
macro_mw.fakeram_256x128 = 4.0
macro_mw.fakeram7_256x32 = 1.5
macro_mw.fakeram7_64x21 = 0.5
