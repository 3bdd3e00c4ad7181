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
# The layers named here must stay as released. They are the complement of a
# first guess, V1 to M5, at the layers that the change touches, and shrink
# or grow once the metal change reports the layers that it touched.
[frozen]
start = "build/hvn_top/9_final.def"
keep = ["ports", "pins", "pin_order", "outline", "clock_tree", "placement", "base_layers"]
layers = [
  "M1",        # the cells' pins and the M1 rails
  "V5", "M6",  # the M6 supply straps and the longest signal hops
  "V6", "M7",  # the M7 mesh and the signals that cross the partition
  "V7", "M8", "V8", "M9",  # the supply mesh under the bumps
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
