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
# Cells that are not touched stay locked while the new and resized ones are
# legalized, so the wires of every other net stay valid.
set block [ord::get_db_block]
remove_fillers
set placed [dict create]
foreach inst [$block getInsts] {
  dict set placed [$inst getName] [list [$inst getLocation] [[$inst getMaster] getName]]
  if {[$inst getPlacementStatus] eq "PLACED"} {
    $inst setPlacementStatus LOCKED
  }
}
global_route -start_incremental -allow_congestion
repair_design
repair_timing -setup -setup_margin 0
repair_timing -hold -hold_margin 5
foreach inst [$block getInsts] {
  set name [$inst getName]
  if {![dict exists $placed $name] || [lindex [dict get $placed $name] 1] ne [[$inst getMaster] getName]} {
    $inst setPlacementStatus PLACED
  }
}
detailed_placement

# WIRES OF CHANGED NETS
# A net whose cells were added, moved or resized loses its wire and is routed
# again.
set changed {}
foreach inst [$block getInsts] {
  set name [$inst getName]
  if {[$inst getPlacementStatus] eq "LOCKED"} {
    $inst setPlacementStatus PLACED
    continue
  }
  if {[dict exists $placed $name] && [dict get $placed $name] eq [list [$inst getLocation] [[$inst getMaster] getName]]} {
    continue
  }
  foreach iterm [$inst getITerms] {
    set net [$iterm getNet]
    if {$net ne "NULL" && ![$net isSpecial] && [lsearch -exact $changed $net] < 0} {
      lappend changed $net
    }
  }
}
foreach net $changed {
  if {[$net getWire] ne "NULL"} {
    odb::dbWire_destroy [$net getWire]
  }
}
global_route -end_incremental -allow_congestion
detailed_route -output_drc $out_dir/10_eco_route_drc.rpt -bottom_routing_layer M2 -top_routing_layer $top_layer \
  -verbose 1 {*}[step_args DETAILED_ROUTE_ARGS]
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
puts $report "== [llength $changed] nets routed again, router violations $violations"
close $report
report_corner_slack $report_file "after the round"
report_checks -path_delay max -corner ss -group_path_count 10 -format end >> $report_file
report_checks -path_delay min -corner ff -group_path_count 10 -format end >> $report_file
