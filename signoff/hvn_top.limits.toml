kind = "block"
kit = "asap7"
cells = 104000

[timing]
max_delay_ns = 0.8

[[timing.clock]]
name = "clk"
modes = ["func", "func_off"]
period_ns = 0.8
uncertainty_ns = [0.008, 0.024]

[[timing.clock]]
name = "clk"
modes = ["shift"]
period_ns = 5.0
uncertainty_ns = [0.008, 0.024]

[[timing.port]]
name = "dec*"
modes = ["func", "func_off"]
input_ns = [0.0, 0.52]
output_ns = [0.0, 0.52]

[[timing.port]]
name = "pe*"
modes = ["func", "func_off"]
input_ns = [0.0, 0.36]
output_ns = [0.0, 0.36]

[[timing.port]]
name = "pc_*"
modes = ["func", "func_off"]
input_ns = [0.0, 0.40]
output_ns = [0.0, 0.40]

[[timing.port]]
name = "scan_*"
modes = ["func", "func_off"]
input_ns = [0.0, 0.40]
output_ns = [0.0, 0.40]

[[timing.port]]
name = "*"
modes = ["shift"]
input_ns = [0.0, 2.0]
output_ns = [0.0, 2.0]

[[timing.port]]
name = "*"
driver = "BUFx4_ASAP7_75t_R"
load_ff = 10

[limits]
ir_drop_pct = 2.0

[routing]
top_layer = "M7"
top_supply_layer = "M9"

[power]
corner = "SS"
macro_mw.fakeram_256x128 = 4.0
macro_mw.fakeram7_256x32 = 1.5
macro_mw.fakeram7_64x21 = 0.5

[[goal]]
figure = "bench_input_bytes_per_kcycle"
min = 4000

[[goal]]
figure = "bench_verdict_latency_max_cycles"
max = 10

# Outline at RTL freeze: 3:2 core at 63% utilization of the synthesized cells and the 28 macros,
# snapped to the row and track grid.
[[goal]]
figure = "die_area_um2"
max = 53400
