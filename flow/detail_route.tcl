source [file join [file dirname [info script]] common.tcl]
source $flow_dir/corners.tcl
set ::clock_tree_built 1
load_corners 7_global_route
set_clock_wire
set_propagated_clock [all_clocks]

# SETTINGS
repair_settings
set top_layer $signal_top_layer($level)
set_routing_layers -signal M2-$top_layer -clock M4-$top_layer

# ROUTE
# The guides of the judged global route come with the database.
detailed_route -output_drc $out_dir/8_route_drc_first.rpt -bottom_routing_layer M2 -top_routing_layer $top_layer \
  -verbose 1 {*}[step_args DETAILED_ROUTE_ARGS]

# REFERENCE REGISTER
# The partition's port budgets are read again on extracted wires, so that
# routed repair counts from the register that the sign-off will take.
if {$level eq "hvn_switched"} {
  extract_parasitics -ext_model_file $platform_dir/rcx_patterns.rules
  read_sdc $::env(SDC)
}

# PORT BUFFERS
# Port buffers are held from placement on, as sized there. A top input once
# kept an HB1xp67 that routed repair could not size, and missed setup into
# the partition by 0.4 ps with 31 ps of hold in hand. The top's input
# buffers are let go for routed repair, and each port must still meet one.
set block [ord::get_db_block]
set freed {}
if {$level eq "hvn_top"} {
  foreach bterm [$block getBTerms] {
    set net [$bterm getNet]
    if {[$bterm getIoType] ne "INPUT" || $net eq "NULL" || [llength [$net getITerms]] != 1} {
      continue
    }
    set buffer [[lindex [$net getITerms] 0] getInst]
    if {[$buffer isDoNotTouch] && [regexp {^(BUF|HB)} [[$buffer getMaster] getName]]} {
      $buffer setDoNotTouch 0
      lappend freed $bterm
    }
  }
  puts "ports: [llength $freed] input buffers free for routed repair"
}

run_hook POST_DETAIL_ROUTE_TCL

foreach bterm $freed {
  set iterms [[$bterm getNet] getITerms]
  set buffer [[lindex $iterms 0] getInst]
  if {[llength $iterms] != 1 || ![regexp {^(BUF|HB)} [[$buffer getMaster] getName]]} {
    error "port [$bterm getName] lost its buffer in routed repair"
  }
  $buffer setDoNotTouch 1
}

# CHECKS
set drc_file $out_dir/8_route_drc.rpt
drt::check_drc -output_file $drc_file
set file [open $drc_file]
set violations [regexp -all -line {^\s*violation type} [read $file]]
close $file
set antennas [check_antennas -report_file $out_dir/8_antenna.rpt]
save_stage 8_detail_route

# REPORT
# Written after the database, because extraction drops the router's patches.
extract_to $out_dir/8_detail_route.spef
if {$level eq "hvn_switched"} {
  read_sdc $::env(SDC)
}
set report_file $out_dir/8_detail_route.rpt
set report [open $report_file w]
puts $report "== router violations $violations, antenna violations $antennas"
close $report
report_corner_slack $report_file "extracted routes"
report_checks -path_delay max -corner ss -group_path_count 10 -format end >> $report_file
report_checks -path_delay min -corner ff -group_path_count 10 -format end >> $report_file
report_checks -path_delay max -corner ss -fields {slew cap fanout} -digits 1 >> $report_file
report_clock_skew >> $report_file
