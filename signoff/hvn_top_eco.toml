include = ["signoff/hvn_top.limits.toml", "signoff/hvn_top_bumps.toml", "signoff/hvn_top_common.toml"]
design = "eco/design.json"

[files]
synth = "build/eco/hvn_top/synth/netlist.v"
def = "build/eco/hvn_top/eco.def"
gds = "build/eco/hvn_top/eco.gds"

# The partition of release 2.1, whose own run must pass first.
[[macro]]
name = "hvn_switched"
lef = "build/eco/hvn_switched/views/hvn_switched.lef"
gds = "build/eco/hvn_switched/eco.gds"
lib = { slow = "build/eco/hvn_switched/views/hvn_switched_ss.lib", typical = "build/eco/hvn_switched/views/hvn_switched_tt.lib", fast = "build/eco/hvn_switched/views/hvn_switched_ff.lib" }
report = "build/signoff/hvn_switched_eco/report.json"

# FROZEN LAYOUT
# Release 2.1 rewires spare cells of release 2.0's routed top in metal.
# The layers named here must stay as released. The change's nets are routed
# again on M1 to M7 and V1 to V6 (each new pin takes an M1 to M2 via, and
# the longest new connections climb to the level's top signal layer), so
# the layers above them are held.
[frozen]
start = "build/hvn_top/9_final.def"
keep = ["ports", "pins", "pin_order", "outline", "clock_tree", "placement", "base_layers"]
layers = [
  "V7", "M8", "V8", "M9",  # the supply mesh under the bumps, above the top's M7 signal layer
]
reason = "release 2.1 is a metal-only change on the signed-off layout of release 2.0"

# ECO GOALS
# No cell is added, removed, resized or moved. The patch changes the pins of
# 98 nets (its new nets, the release nets that it taps or whose pins it
# moves, and the spare groups' tie nets), and only those are routed again.
[[goal]]
figure = "cells_added"
max = 0

[[goal]]
figure = "cells_removed"
max = 0

[[goal]]
figure = "cells_resized"
max = 0

[[goal]]
figure = "cells_moved"
max = 0

[[goal]]
figure = "nets_rerouted"
max = 98
