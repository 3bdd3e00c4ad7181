source [file join [file dirname [info script]] common.tcl]

# DESIGN
set level outline
set platform_lef_dir $platform_dir/lef
read_lef $platform_lef_dir/asap7_tech_1x_201209.lef
foreach flavour $flavours {
  read_lef $platform_lef_dir/asap7sc7p5t_28_${flavour}_1x_220121a.lef
}
foreach master $macro_masters {
  read_lef $platform_lef_dir/$master.lef
}
read_libraries SS
read_verilog $::env(PARTITION_NETLIST)
read_verilog $::env(TOP_NETLIST)
link_design hvn_top

# AREAS
set cell_area 0.0
set macro_area 0.0
set band_area 0.0
set band_pattern $::env(BAND_PATTERN)
foreach inst [[ord::get_db_block] getInsts] {
  set master [$inst getMaster]
  set area [expr {[dbu [$master getWidth]] * [dbu [$master getHeight]]}]
  if {[lsearch $macro_masters [$master getName]] >= 0} {
    set macro_area [expr {$macro_area + $area}]
  } else {
    set cell_area [expr {$cell_area + $area}]
    if {[regexp $band_pattern [$inst getName]]} {
      set band_area [expr {$band_area + $area}]
    }
  }
}
if {$band_area == 0.0} {
  error "no cell matches the boundary band pattern $band_pattern"
}

# OUTLINE
# Rows are 0.27 um and sites 0.054 um. Partition corners go on 1.728 um in x
# and 2.16 um in y, which keeps rows, M4 to M7 tracks and both levels in step.
set utilization 0.63
set aspect 1.5
set row_height 0.27
set x_step 1.728
set y_step 2.16
set core_margin 2.16
set channel_width 12.0
set bank_height 84.0
set bank_halo 1.08

set core_area [expr {($cell_area + $macro_area) / $utilization}]
set core_h [expr {sqrt($core_area / $aspect)}]
set core_w [expr {$core_area / $core_h}]
set band_h [snap_up [expr {$band_area / $utilization / $core_w}] $row_height]
set south_min [expr {$bank_height + $bank_halo + $band_h}]
if {$core_h / 2.0 < $south_min} {
  set core_h [expr {2.0 * $south_min}]
  set core_w [expr {$core_area / $core_h}]
}
set core_w [snap_up $core_w $x_step]
set core_h [snap_up $core_h $y_step]
set core_llx $core_margin
set core_lly $core_margin
set core_urx [expr {$core_llx + $core_w}]
set core_ury [expr {$core_lly + $core_h}]
set die_w [expr {$core_w + 2 * $core_margin}]
set die_h [expr {$core_h + 2 * $core_margin}]
set boundary_y [snap_up [expr {$core_lly + $core_h / 2.0}] $y_step]
set partition_x [snap_up [expr {$core_llx + $channel_width}] $x_step]

set file [open $::env(OUTLINE) w]
foreach name {cell_area macro_area band_area utilization core_w core_h core_llx core_lly
              core_urx core_ury die_w die_h band_h boundary_y partition_x} {
  puts $file [format "set outline(%s) %.4f" $name [set $name]]
}
puts $file [format "set outline(partition_w) %.4f" [expr {$core_urx - $partition_x}]]
puts $file [format "set outline(partition_h) %.4f" [expr {$core_ury - $boundary_y}]]
close $file
puts [format "outline: core %.2f x %.2f um, cells %.0f um2, macros %.0f um2, band %.2f um" \
  $core_w $core_h $cell_area $macro_area $band_h]
