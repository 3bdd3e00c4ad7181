include = ["signoff/hvn_top.limits.toml", "signoff/hvn_top_bumps.toml", "signoff/hvn_top_common.toml"]
design = "design.json"

[files]
synth = "build/hvn_top/synth/netlist.v"
def = "build/hvn_top/9_final.def"
gds = "build/hvn_top/9_final.gds"

[[macro]]
name = "hvn_switched"
lef = "build/hvn_switched/views/hvn_switched.lef"
gds = "build/hvn_switched/9_final.gds"
lib = { slow = "build/hvn_switched/views/hvn_switched_ss.lib", typical = "build/hvn_switched/views/hvn_switched_tt.lib", fast = "build/hvn_switched/views/hvn_switched_ff.lib" }
