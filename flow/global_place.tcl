source [file join [file dirname [info script]] common.tcl]
load_stage 3_scan

# SETTINGS
repair_settings
set_routing_layers -signal M2-$signal_top_layer($level) -clock M4-$signal_top_layer($level)
set density $::env(PLACE_DENSITY)

# FIRST PLACEMENT
global_placement -timing_driven -density $density -skip_io

# CHAINS
source $flow_dir/scan_stitch.tcl

# PLACEMENT WITH CHAINS
global_placement -timing_driven -density $density -incremental
save_stage 4_global_place
