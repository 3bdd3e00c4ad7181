[files]
synth = "build/hvn_top/synth/netlist.v"
def = "build/hvn_top/9_final.def"
gds = "build/hvn_top/9_final.gds"

[[macro]]
name = "hvn_switched"
lef = "build/hvn_switched/views/hvn_switched.lef"
gds = "build/hvn_switched/9_final.gds"
lib = { slow = "build/hvn_switched/views/hvn_switched_ss.lib", typical = "build/hvn_switched/views/hvn_switched_tt.lib", fast = "build/hvn_switched/views/hvn_switched_ff.lib" }

[[macro]]
name = "fakeram_256x128"
model = ["tb/models/fakeram_256x128.v"]

[[macro]]
name = "fakeram7_256x32"
model = ["tb/models/fakeram7_256x32.v"]

[[macro]]
name = "fakeram7_64x21"
model = ["tb/models/fakeram7_64x21.v"]

[[mode]]
name = "func"
sdc = ["constraints/hvn_top.sdc"]
vars = { HVN_MODE = "func" }

[[mode]]
name = "func_off"
sdc = ["constraints/hvn_top.sdc"]
vars = { HVN_MODE = "func_off" }

[[mode]]
name = "shift"
sdc = ["constraints/hvn_top.sdc"]
vars = { HVN_MODE = "shift" }

[[inserted]]
hold = { scan_en = 0 }
ports = ["scan_in*", "scan_out*"]
stage = "layout"
reason = "scan flops are swapped in and stitched by location after the floorplan"

# CROSSINGS
[[crossing]]
scheme = "reset"
from = ["rst_n"]
reason = "block reset, asserted asynchronously and released on clk by each port group's reset synchronizer"

[[crossing]]
scheme = "reset"
from = ["pc_sw_rst_n"]
reason = "reset of the switched lanes, synchronized on both edges by a two-flop synchronizer so that their ports change only at clock edges"

# LANE CONTROL BENCH
[[extra_bench]]
top = "hvn_lane_control_tb"
files = [
  "tests/lane_control/hvn_lane_control_tb.sv"
]
plusargs = ["+test=isolate", "+test=switched_reset", "+test=both", "+test=release", "+test=wake", "+test=held", "+test=always_on", "+test=valid_isolated", "+test=valid_release"]
