include = ["signoff/hvn_switched.limits.toml", "signoff/hvn_switched_common.toml"]
design = "eco/hvn_switched.json"

[files]
synth = "build/eco/hvn_switched/synth/netlist.v"
def = "build/eco/hvn_switched/eco.def"
gds = "build/eco/hvn_switched/eco.gds"

# FROZEN LAYOUT
# Release 2.1 rewires spare cells of release 2.0's routed partition in metal.
# The layers named here must stay as released. The change's nets are routed
# again on M1 to M6 and V1 to V5 (each new pin takes an M1 to M2 via, and
# the longest new connections climb to the level's top signal layer), so
# the layers above them are held.
[frozen]
start = "build/hvn_switched/9_final.def"
keep = ["ports", "pins", "pin_order", "outline", "clock_tree", "placement", "base_layers"]
layers = [
  "V6", "M7", "V7", "M8", "V8", "M9",  # above the partition's M6 signal and supply layer; none of its wires
]
reason = "release 2.1 is a metal-only change on the signed-off layout of release 2.0"

# ECO GOALS
# No cell is added, removed, resized or moved. The patch changes the pins of
# 39 nets (its new nets, the release nets that it taps or whose pins it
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
max = 39
