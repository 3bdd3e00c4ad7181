source [file join [file dirname [info script]] common.tcl]
source $flow_dir/lanes.tcl
source $::env(OUTLINE)

read_physical
read_libraries SS
read_verilog $::env(NETLIST)
link_design hvn_switched
read_constraints

# OUTLINE
# The partition fills the north half east of the always-on channel. Its rows
# stop 1.08 um inside the edge so that pins and straps there stay clear.
set width $outline(partition_w)
set height $outline(partition_h)
set margin 1.08
initialize_floorplan -site asap7sc7p5t -die_area [list 0 0 $width $height] \
  -core_area [list $margin $margin [expr {$width - $margin}] [expr {$height - $margin}]]
source $platform_dir/openRoad/make_tracks.tcl

# MACROS
# Lane 2 to the west, lane 3 to the east, macro rows against the north edge,
# and the spare width shared between the two context columns.
set mouths {}
set lanes [find_lanes]
set lane_w [expr {($width - 2 * $margin) / 2.0}]
if {$lane_w < $lane_fixed_w} {
  error [format "partition lanes need %.1f um, have %.1f" $lane_fixed_w $lane_w]
}
set row_top [expr {$height - $margin}]
set x $margin
foreach lane $lanes {
  place_lane $lane $x $lane_w $row_top north
  set x [expr {$x + $lane_w}]
}

# INGRESS
# Both lanes' ingress registers and their logic are held through global
# placement in boxes at the west edge, above lane 2's context memory, in the
# column that the west engine leaves free. The decoder pins face them.
set block [ord::get_db_block]
set context_box [[dict get [lindex $lanes 0] context] getBBox]
set ingress_x [expr {$margin + $macro_halo}]
set ingress_y [expr {[dbu [$context_box yMax]] + $macro_halo}]
set ingress_w 10.8
set ingress_h 5.4
set y $ingress_y
foreach lane $lanes {
  set path "[dict get $lane path].u_ingress"
  set region [odb::dbRegion_create $block $path]
  odb::dbBox_create $region [um $ingress_x] [um $y] [um [expr {$ingress_x + $ingress_w}]] [um [expr {$y + $ingress_h}]]
  set members 0
  foreach inst [$block getInsts] {
    if {[inside_path $inst $path]} {
      $region addInst $inst
      incr members
    }
  }
  puts [format "ingress: %d cells of %s in %.1f x %.1f um at (%.2f, %.2f)" $members $path $ingress_w $ingress_h $ingress_x $y]
  set y [expr {$y + $ingress_h}]
}

# PINS
# Decoder lanes enter on the west edge beside their ingress boxes. The
# class-map round trip leaves by the south edge beside the map at the middle
# of the block. Credits, pauses and table writes come from the always-on logic
# to the west, and results go to the merger to the east.
set map_x [expr {($outline(core_llx) + $outline(core_urx)) / 2.0 - $outline(partition_x)}]
set map_half 24.0
set pin_rules [list \
  [list {^in_} left $ingress_y $y] \
  [list {^map_} bottom [expr {$map_x - $map_half}] [expr {$map_x + $map_half}]] \
  [list {^(clk|rst|scan_)} bottom [expr {$map_x - 2 * $map_half}] [expr {$map_x - $map_half}]] \
  [list {^(credit_ok|take|pause|drained|wr_)} bottom $margin [expr {$map_x - 2 * $map_half}]] \
  [list {^(nrm_|vrd_|busy)} bottom [expr {$map_x + $map_half}] [expr {$width - $margin}]] \
]
place_pins_by_rules $pin_rules

# ROWS AND KEEP-OUTS
cut_rows
add_mouth_blockages

save_stage 1_floorplan
