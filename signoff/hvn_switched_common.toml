[[macro]]
name = "fakeram_256x128"
model = ["tb/models/fakeram_256x128.v"]

[[macro]]
name = "fakeram7_256x32"
model = ["tb/models/fakeram7_256x32.v"]

[[macro]]
name = "fakeram7_64x21"
model = ["tb/models/fakeram7_64x21.v"]

# Power is taken over the workload's traffic window, in which the lanes run at
# the full rate, and not over the table load that precedes it.
[power]
from_ns = "traffic_start_ns"
to_ns = "traffic_end_ns"

[[mode]]
name = "func"
sdc = ["constraints/hvn_switched.sdc"]
vars = { HVN_MODE = "func" }

[[mode]]
name = "shift"
sdc = ["constraints/hvn_switched.sdc"]
vars = { HVN_MODE = "shift" }

[[inserted]]
hold = { scan_en = 0 }
ports = ["scan_in*", "scan_out*"]
stage = "layout"
reason = "scan flops are swapped in and stitched by location after the floorplan"

# PORT BUDGETS
# The partition's share of each path that crosses its edge, as its constraints state them.
[[timing.port]]
name = "in_ready*"
modes = ["func"]
input_ns = [0.0, 0.40]
output_ns = [0.0, 0.60]

[[timing.port]]
name = "in_*"
modes = ["func"]
input_ns = [0.0, 0.58]
output_ns = [0.0, 0.56]

[[timing.port]]
name = "map_class*"
modes = ["func"]
input_ns = [0.05, 0.618]
output_ns = [0.0, 0.56]

[[timing.port]]
name = "map_byte*"
modes = ["func"]
input_ns = [0.0, 0.40]
output_ns = [0.0, 0.692]

[[timing.port]]
name = "vrd_record*"
modes = ["func"]
input_ns = [0.0, 0.40]
output_ns = [0.0, 0.40]

[[timing.port]]
name = "scan_*"
modes = ["func"]
input_ns = [0.0, 0.50]
output_ns = [0.0, 0.50]

[[timing.port]]
name = "*"
modes = ["func"]
input_ns = [0.0, 0.40]
output_ns = [0.0, 0.56]

[[timing.port]]
name = "map_class*"
modes = ["shift"]
input_ns = [0.05, 2.0]
output_ns = [0.0, 2.0]

[[timing.port]]
name = "*"
modes = ["shift"]
input_ns = [0.0, 2.0]
output_ns = [0.0, 2.0]

[[timing.port]]
name = "*"
driver = "BUFx4_ASAP7_75t_R"
load_ff = 4

# LANE CONTROL BENCH
[[extra_bench]]
top = "hvn_lane_control_tb"
files = [
  "rtl/hvn_cfg_decoder.sv",
  "rtl/hvn_clamp.sv",
  "rtl/hvn_class_map.sv",
  "rtl/hvn_merger.sv",
  "rtl/hvn_power.sv",
  "rtl/hvn_queue.sv",
  "rtl/hvn_reset.sv",
  "rtl/hvn_reset_sync.sv",
  "rtl/hvn_skid.sv",
  "rtl/hvn_sync.sv",
  "rtl/hvn_top.sv",
  "rtl/hvn_test_select.sv",
  "tests/lane_control/hvn_lane_control_tb.sv"
]
plusargs = ["+test=isolate", "+test=switched_reset", "+test=both", "+test=release", "+test=wake", "+test=held", "+test=always_on", "+test=valid_isolated", "+test=valid_release"]
