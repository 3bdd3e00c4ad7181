include = ["signoff/hvn_switched.limits.toml", "signoff/hvn_switched_common.toml"]
design = "designs/hvn_switched.json"

[files]
synth = "build/hvn_switched/synth/netlist.v"
def = "build/hvn_switched/9_final.def"
gds = "build/hvn_switched/9_final.gds"

# Power goal at SS, an estimate on assumed memory powers
[[goal]]
figure = "power_mw"
max = 78
