source [file join [file dirname [info script]] common.tcl]
load_stage 4_global_place

# SETTINGS
repair_settings
set_routing_layers -signal M2-$signal_top_layer($level) -clock M4-$signal_top_layer($level)

# REPAIR AND LEGALIZE
estimate_parasitics -placement
repair_design
detailed_placement

# SETUP REPAIR
# Ideal clocks here, so the margin covers what the clock tree and routes
# will take. The top's worst ends are out of reach of placement, and repair
# would stop early on them, so it is told to close the ends within reach.
estimate_parasitics -placement
set_opt_config -close_reachable 1
set_effort high
repair_timing -setup -setup_margin 10
detailed_placement
improve_placement
optimize_mirroring
check_placement -verbose

save_stage 5_detail_place
source $flow_dir/report_place.tcl
