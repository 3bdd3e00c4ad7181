source [file join [file dirname [info script]] common.tcl]
source $flow_dir/corners.tcl

# ROUTED PARTITION VIEWS
# One corner a session: with several loaded, every view would take the slow
# clock-to-output and hide hold at the top. The constraints leave out the
# driving cell, which would else count into every arc, and time the clock as
# built.
set corner $::env(CORNER)
set stage 9_final
if {[info exists ::env(VIEW_STAGE)]} {
  set stage $::env(VIEW_STAGE)
}
read_physical
read_libraries $corner
read_db $out_dir/$stage.odb
set ::env(HVN_FOR_VIEWS) 1
set ::clock_tree_built 1
read_sdc $::env(SDC)
source $platform_dir/setRC.tcl
set_propagated_clock [all_clocks]
set view_dir $::env(VIEW_DIR)
extract_to $view_dir/${level}_[string tolower $corner].spef

set name ${level}_[string tolower $corner]
write_timing_model -library_name $name $view_dir/$name.lib
if {$::env(WRITE_LEF) eq "1"} {
  write_abstract_lef -bloat_occupied_layers $view_dir/$level.lef
}
report_clock_latency
