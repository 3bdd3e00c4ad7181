source [file join [file dirname [info script]] common.tcl]
source $flow_dir/corners.tcl
set ::clock_tree_built 1
load_corners 6_cts
set_clock_wire
set_propagated_clock [all_clocks]

# SETTINGS
# Signals stop at M7 at the top and at M6 in the partition, whose M7 to M9
# belong to the top. A quarter of every layer is kept back for the detailed
# router.
repair_settings
set top_layer $signal_top_layer($level)
set reserve 0.25
set_routing_layers -signal M2-$top_layer -clock M4-$top_layer
set_global_routing_layer_adjustment M2-$top_layer $reserve
set congestion_file $out_dir/7_congestion.rpt
file delete -force $congestion_file

# ROUTE
global_route -congestion_iterations 100 -congestion_report_file $congestion_file -allow_congestion -verbose

# REPAIR ON ROUTED WIRES
# The partition's port budgets count from the register nearest the mean
# clock arrival. The constraints were read before any wire was known, so they
# are read again to pick that register as the sign-off will.
estimate_parasitics -global_routing
if {$level eq "hvn_switched"} {
  read_sdc $::env(SDC)
  estimate_parasitics -global_routing
}
set report_file $out_dir/7_global_route.rpt
set report [open $report_file w]
close $report
report_corner_slack $report_file "global routes, before repair"
global_route -start_incremental
repair_timing -setup -setup_margin 5
if {$level eq "hvn_switched"} {
  repair_timing -hold -hold_margin 10 -setup_margin 10
  unset_case_analysis [get_ports scan_en]
  repair_design -slew_margin 15 -cap_margin 15
  set_case_analysis 0 [get_ports scan_en]
} else {
  repair_timing -hold -hold_margin 10
}
detailed_placement
global_route -end_incremental -congestion_report_file $congestion_file -allow_congestion

# ANTENNAS
# The kit's LEF has no antenna rules, so this finds nothing on ASAP7, but the
# check stays in case a LEF brings them.
set antennas [check_antennas -report_file $out_dir/7_antenna.rpt]
if {$antennas > 0} {
  repair_antennas -ratio_margin 10
  global_route -start_incremental
  detailed_placement
  global_route -end_incremental -allow_congestion
}

# JUDGE
# Gcells over the reduced capacity are counted. Only a gcell whose usage is
# over the layer's full capacity, whatever the rounding of the reduced one,
# stops the flow, and so does a setup miss of over a tenth of the period,
# which detailed routing has never been seen to win back. Such a route is
# kept under another name for the congestion map and the paths.
estimate_parasitics -global_routing
report_corner_slack $report_file "global routes, after repair"
set over_reserve 0
set overflow 0
if {[file exists $congestion_file]} {
  set file [open $congestion_file]
  foreach {match capacity usage} [regexp -all -inline {capacity:([0-9]+) usage:([0-9]+)} [read $file]] {
    incr over_reserve
    if {$usage > ceil(($capacity + 1) / (1.0 - $reserve)) - 1} {
      incr overflow
    }
  }
  close $file
}
set period [get_property [get_clocks $::env(CLOCK_PORT)] period]
set setup_worst [worst_slack -max -corner ss]
set report [open $report_file a]
puts $report "== overflow $overflow gcells over full capacity, $over_reserve over the reduced one, antenna violations $antennas"
close $report
report_checks -path_delay max -corner ss -group_path_count 10 -format end >> $report_file
report_checks -path_delay min -corner ff -group_path_count 10 -format end >> $report_file
report_checks -path_delay max -corner ss -fields {slew cap fanout} -digits 1 >> $report_file
report_clock_skew >> $report_file
if {$overflow > 0 || $setup_worst < -0.1 * $period} {
  write_db $out_dir/7_global_route_stopped.odb
  error [format "global route stopped: %d gcells over full capacity, setup %.1f ps at SS" $overflow $setup_worst]
}
save_stage 7_global_route
