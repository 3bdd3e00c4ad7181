source [file join [file dirname [info script]] common.tcl]

# One corner a session: with several loaded, every view would take the slow
# clock-to-output and hide hold at the top.
set corner $::env(CORNER)
read_physical
read_libraries $corner
read_db $out_dir/$::env(ABSTRACT_STAGE).odb

# The constraints leave out the driving cell for the views, which would else
# count it into every arc.
set ::env(HVN_FOR_VIEWS) 1
read_sdc $::env(SDC)
source $platform_dir/setRC.tcl

estimate_parasitics -placement
set view_dir $::env(VIEW_DIR)
write_timing_model -library_name ${level}_[string tolower $corner] $view_dir/${level}_[string tolower $corner].lib
if {$::env(WRITE_LEF) eq "1"} {
  write_abstract_lef -bloat_occupied_layers $view_dir/$level.lef
}
