include = ["signoff/hvn_top.limits.toml", "signoff/hvn_top_bumps.toml", "signoff/hvn_top_common.toml"]
design = "eco/design.json"

[files]
synth = "build/eco/hvn_top/synth/netlist.v"
def = "build/eco/hvn_top/eco.def"
gds = "build/eco/hvn_top/eco.gds"

# The partition of release 1.1, whose own ECO run must pass first.
[[macro]]
name = "hvn_switched"
lef = "build/eco/hvn_switched/views/hvn_switched.lef"
gds = "build/eco/hvn_switched/eco.gds"
lib = { slow = "build/eco/hvn_switched/views/hvn_switched_ss.lib", typical = "build/eco/hvn_switched/views/hvn_switched_tt.lib", fast = "build/eco/hvn_switched/views/hvn_switched_ff.lib" }
report = "build/signoff/hvn_switched_eco/report.json"

# FROZEN LAYOUT
# Release 1.1 is release 1.0's routed top with the tab rule's cones patched in.
# Only the new cells and their nets may differ.
[frozen]
start = "build/hvn_top/9_final.def"
keep = ["ports", "pins", "pin_order", "outline", "clock_tree", "placement"]
reason = "release 1.1 is an ECO on the signed-off layout of release 1.0"

# ECO GOALS
# The patch adds 11 cells in two lanes, removes none and touches 29 nets. Half
# as many cells again are allowed for repair of the new cells alone, and half
# as many nets again for neighbours that the router moves. No release cell may
# be resized or moved.
[[goal]]
figure = "cells_added"
max = 17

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
max = 44
