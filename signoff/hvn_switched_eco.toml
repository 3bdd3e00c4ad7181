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
