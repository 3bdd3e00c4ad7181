source [file join [file dirname [info script]] common.tcl]
source $flow_dir/corners.tcl
set ::clock_tree_built 1
load_corners 9_final
set_propagated_clock [all_clocks]
repair_settings
set top_layer $signal_top_layer($level)
set_routing_layers -signal M2-$top_layer -clock M4-$top_layer

# BEFORE
set report_file $out_dir/10_eco.rpt
set report [open $report_file w]
close $report
extract_to $out_dir/10_eco_before.spef
report_corner_slack $report_file "routed, before the round"

# ROUND
source $flow_dir/routed_round.tcl
set placed [round_begin]
repair_design
repair_timing -setup -setup_margin 0
repair_timing -hold -hold_margin 5
set changed [round_end $placed {} $out_dir/10_eco_route_drc.rpt $top_layer]
filler_placement {FILLER_ASAP7_75t_* FILLERxp5_ASAP7_75t_*}
global_connect
check_placement -verbose

# CHECKS AND HAND-OFF FILES
set drc_file $out_dir/10_eco_drc.rpt
drt::check_drc -output_file $drc_file
set file [open $drc_file]
set violations [regexp -all -line {^\s*violation type} [read $file]]
close $file
save_stage 10_eco
write_verilog -remove_cells {FILLER* TAPCELL*} $out_dir/10_eco.v
extract_to $out_dir/10_eco.spef
set report [open $report_file a]
puts $report "== $changed nets routed again, router violations $violations"
close $report
report_corner_slack $report_file "after the round"
report_checks -path_delay max -corner ss -group_path_count 10 -format end >> $report_file
report_checks -path_delay min -corner ff -group_path_count 10 -format end >> $report_file
