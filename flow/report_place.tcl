# PLACED TIMING AND UTILIZATION
estimate_parasitics -placement
set report_file $out_dir/5_detail_place.rpt
set report [open $report_file w]
set block [ord::get_db_block]
set cell_area 0.0
set macro_area 0.0
set spare_area 0.0
set spares 0
foreach inst [$block getInsts] {
  set master [$inst getMaster]
  set area [expr {[dbu [$master getWidth]] * [dbu [$master getHeight]]}]
  if {[$master isBlock]} {
    set macro_area [expr {$macro_area + $area}]
  } elseif {[string match spare_* [$inst getName]]} {
    set spare_area [expr {$spare_area + $area}]
    incr spares
  } elseif {![$master isFiller]} {
    set cell_area [expr {$cell_area + $area}]
  }
}
set core [$block getCoreArea]
set core_area [expr {[dbu [$core dx]] * [dbu [$core dy]]}]
puts $report [format "== cells %.0f um2, macros %.0f um2, core %.0f um2, utilization %.1f%%" \
  $cell_area $macro_area $core_area [expr {100.0 * ($cell_area + $spare_area + $macro_area) / $core_area}]]
puts $report [format "== spare cells %d, %.0f um2" $spares $spare_area]
puts $report "== worst slack [format %.1f [sta::worst_slack -max]] ps, tns [format %.1f [sta::total_negative_slack -max]] ps"
close $report
report_checks -path_delay max -group_path_count 5 -format end >> $report_file
report_checks -path_delay max -fields {slew cap fanout} -digits 1 >> $report_file
source $flow_dir/report_paths.tcl
set_routing_layers -signal M2-$signal_top_layer($level) -clock M4-$signal_top_layer($level)
global_route -congestion_report_file $out_dir/5_congestion.rpt -allow_congestion -verbose
