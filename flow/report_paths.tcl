# NEXT-STATE LOOPS AND CLASS LOOKUPS
# Worst setup path of each engine from its two banks, and of each lane's
# class lookup into its engines' class registers. At the top, the lookups of
# the partition's lanes end on its map_class pins.
source $flow_dir/lanes.tcl

proc worst_path {label args} {
  global report
  set paths [find_timing_paths -path_delay max -group_path_count 1 {*}$args]
  if {[llength $paths] == 0} {
    puts $report [format "%-60s no path" $label]
    return
  }
  set path [lindex $paths 0]
  puts $report [format "%-60s %8.1f ps  to %s" $label [get_property $path slack] \
    [get_full_name [get_property $path endpoint]]]
}

set report [open $out_dir/5_detail_place_paths.rpt w]
foreach lane [find_lanes] {
  set selects {}
  foreach engine [dict get $lane engines] {
    set banks [lmap bank [dict get $engine banks] {get_cells [sta_name [$bank getName]]}]
    worst_path "next state [dict get $engine path]" -from $banks
    set prefix "[string map {/ .} [dict get $engine path]].class_select"
    foreach inst [[ord::get_db_block] getInsts] {
      if {[string first $prefix [string map {\\ "" / .} [$inst getName]]] == 0} {
        lappend selects [get_pins [sta_name [$inst getName]]/D]
      }
    }
  }
  if {[llength $selects] > 0} {
    worst_path "class lookup [dict get $lane path]" -to $selects
  } else {
    puts $report "class lookup [dict get $lane path]: no class registers found"
  }
}
if {$level eq "hvn_top"} {
  worst_path "class lookup into $::env(PARTITION_INSTANCE)" -to [get_pins $::env(PARTITION_INSTANCE)/map_class*]
}
close $report
