include = ["signoff/hvn_switched.limits.toml", "signoff/hvn_switched_common.toml"]
design = "eco/hvn_switched.json"

[files]
synth = "build/eco/hvn_switched/synth/netlist.v"
def = "build/eco/hvn_switched/eco.def"
gds = "build/eco/hvn_switched/eco.gds"

# FROZEN LAYOUT
# Release 1.1 is release 1.0's routed partition with the tab rule's cones
# patched in. Only the new cells and their nets may differ.
[frozen]
start = "build/hvn_switched/9_final.def"
keep = ["ports", "pins", "pin_order", "outline", "clock_tree", "placement"]
reason = "release 1.1 is an ECO on the signed-off layout of release 1.0"

# ECO GOALS
# The patch adds 12 cells in two lanes, removes none and touches 30 nets. Half
# as many cells again are allowed for repair of the new cells alone, and half
# as many nets again for neighbours that the router moves. No release cell may
# be resized or moved.
[[goal]]
figure = "cells_added"
max = 18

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
max = 45
