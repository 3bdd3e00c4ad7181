source [file join [file dirname [info script]] common.tcl]
source $flow_dir/lanes.tcl
source $::env(OUTLINE)

read_physical
read_libraries SS
read_verilog $::env(NETLIST)
link_design hvn_top
read_constraints

# OUTLINE
initialize_floorplan -site asap7sc7p5t \
  -die_area [list 0 0 $outline(die_w) $outline(die_h)] \
  -core_area [list $outline(core_llx) $outline(core_lly) $outline(core_urx) $outline(core_ury)]
source $platform_dir/openRoad/make_tracks.tcl

# PARTITION
# Lanes 2 and 3 fill the north half east of the always-on channel.
set partition [[ord::get_db_block] findInst $::env(PARTITION_INSTANCE)]
if {$partition eq "NULL"} {
  error "no partition instance $::env(PARTITION_INSTANCE)"
}
place_macro -macro_name [$partition getName] -location [list $outline(partition_x) $outline(boundary_y)] \
  -orientation R0 -exact
$partition setPlacementStatus FIRM

# MACROS
# Lanes 0 and 1 stand against the south edge with their channel mouths open
# to the band. The width that they leave goes to the configuration decoder
# at the west end and to the merger at the east end beside the policy-engine
# pins, in the ratio of their estimated sizes (1,500 and 4,000 cells).
set mouths {}
set lanes [find_lanes]
set lane_w [expr {$lane_fixed_w + $macro_gap}]
set free_w [expr {$outline(core_w) - [llength $lanes] * $lane_w}]
if {$free_w < 0} {
  error [format "south lanes need %.1f um more width" [expr {-$free_w}]]
}
set decoder_w [expr {$free_w * 1500.0 / 5500.0}]
set x [expr {$outline(core_llx) + $decoder_w}]
foreach lane $lanes {
  place_lane $lane $x $lane_w $outline(core_lly) south
  set x [expr {$x + $lane_w}]
}

# PINS
# The block's pins are handed over and must not move, so each one is placed
# from the committed pin order and never by the pin placer, which orders pins
# from the netlist.
place_pins_from_order [file join [file dirname $flow_dir] doc hvn_top.pins]

# ROWS AND KEEP-OUTS
cut_rows
add_mouth_blockages

save_stage 1_floorplan
