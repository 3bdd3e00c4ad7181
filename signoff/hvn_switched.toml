include = "signoff/hvn_switched.limits.toml"
design = "designs/hvn_switched.json"

[files]
synth = "build/hvn_switched/synth/netlist.v"
def = "build/hvn_switched/5_detail_place.def"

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
