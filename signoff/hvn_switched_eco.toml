include = ["signoff/hvn_switched.limits.toml", "signoff/hvn_switched_common.toml"]
design = "eco/hvn_switched.json"

[files]
synth = "build/eco/hvn_switched/synth/netlist.v"
def = "build/eco/hvn_switched/eco.def"
gds = "build/eco/hvn_switched/eco.gds"

# FROZEN LAYOUT
# Release 2.1 rewires spare cells of release 2.0's routed partition in metal.
# The layers named here must stay as released. They are the complement of a
# first guess, V1 to M5, at the layers that the change touches, and shrink
# or grow once the metal change reports the layers that it touched.
[frozen]
start = "build/hvn_switched/9_final.def"
keep = ["ports", "pins", "pin_order", "outline", "clock_tree", "placement", "base_layers"]
layers = [
  "M1",        # the cells' pins and the M1 rails
  "V5", "M6",  # the supply straps that the top's M7 reaches, and the longest signal hops
]
reason = "release 2.1 is a metal-only change on the signed-off layout of release 2.0"

# ECO GOALS
# No cell is added, removed, resized or moved. The rerouted nets are bounded
# by the patch's own count. Until the patch generator reports it, the bound
# is 0, so that the frozen check fails rather than pass on a guess.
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
max = 0
