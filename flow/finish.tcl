source [file join [file dirname [info script]] common.tcl]
source $flow_dir/corners.tcl
set ::clock_tree_built 1
load_corners 8_detail_route
set_propagated_clock [all_clocks]

# ROUTED ROUND ON THE SIGN-OFF'S WIRES
# The routed repairs time the router's own extraction, which leaves the vias
# without resistance, and miss port paths by up to 10 ps. This round reads
# the sign-off's extraction at each corner, with the constraints read behind
# it. It takes out, shrinks or moves the delay cells that the routed timing
# of one corner a session found in the way of setup, and in the partition
# mends what setup and hold still miss on those wires.
repair_settings
foreach corner $repair_corners {
  read_spef -corner $corner $::env(SPEF)
}
read_sdc $::env(SDC)
set report_file $out_dir/9_round.rpt
close [open $report_file w]
report_corner_slack $report_file "sign-off wires, before the round"

set edits {}
set file [open $::env(TRIM_LIST)]
foreach line [split [read $file] "\n"] {
  if {$line ne ""} {
    lappend edits $line
  }
}
close $file

set block [ord::get_db_block]
set top_layer $signal_top_layer($level)
set_routing_layers -signal M2-$top_layer -clock M4-$top_layer
source $flow_dir/routed_round.tcl
set placed [round_begin]
set joined {}
set removed {}
set moved {}
foreach edit $edits {
  lassign $edit action name detail pins
  set inst [$block findInst $name]
  if {$inst eq "NULL" || ![regexp {^HB} [[$inst getMaster] getName]]} {
    error "round: $name is not a delay cell of this layout"
  }
  if {$action eq "swap"} {
    $inst swapMaster [[ord::get_db] findMaster $detail]
    continue
  }
  lappend joined [[[$inst findITerm A] getNet] getName] [[[$inst findITerm Y] getNet] getName]
  lappend removed $name
  if {$action eq "move"} {
    foreach pin_name $pins {
      lappend moved [list [[$inst getMaster] getName] [sta_name $detail]/$pin_name]
    }
  }
}
# remove_buffers without names strips every buffer, so it runs only with some.
if {[llength $removed] > 0} {
  remove_buffers {*}$removed
}
foreach item $moved {
  lassign $item master_name pin
  insert_buffer -buffer_cell $master_name -load_pins [get_pins $pin] -buffer_name hold_moved -net_name hold_moved
}
# The round's own repairs run in the partition only. At the top, a session
# with both corners picks a reference register for the port budgets about
# 20 ps off the sign-off's: on one layout it read -7.0 ps of setup where one
# corner a session read +14.9 ps, and its repairs cost the top 11 ps.
if {$level eq "hvn_switched"} {
  repair_timing -setup -setup_margin 2
  repair_timing -hold -hold_margin 3 -setup_margin 2
}
set routed [round_end $placed $joined $out_dir/9_round_route_drc.rpt $top_layer]
set report [open $report_file a]
puts $report "== [llength $edits] delay cells changed: [llength $removed] taken out, [llength $moved] put on other inputs, $routed nets routed again"
close $report
report_corner_slack $report_file "sign-off wires, after the round"

# FILL
# Plain fillers only: decap cells placed after routing can break spacing to
# the wires. Taps stay where the floorplan put them.
filler_placement {FILLER_ASAP7_75t_* FILLERxp5_ASAP7_75t_*}
global_connect
check_placement -verbose

# CHECKS
set drc_file $out_dir/9_final_drc.rpt
drt::check_drc -output_file $drc_file
set file [open $drc_file]
set violations [regexp -all -line {^\s*violation type} [read $file]]
close $file
set antennas [check_antennas -report_file $out_dir/9_antenna.rpt]

# HAND-OFF FILES
# The database and DEF go first, because extraction drops the router's
# patches. The netlist leaves out fillers and taps, which have no function.
save_stage 9_final
write_verilog -remove_cells {FILLER* TAPCELL*} $out_dir/9_final.v
write_verilog -include_pwr_gnd -remove_cells {FILLER* TAPCELL*} $out_dir/9_final_pg.v
extract_to $out_dir/9_final.spef
if {$level eq "hvn_switched"} {
  read_sdc $::env(SDC)
}
write_sdc $out_dir/9_final.sdc

# REPORT
set block [ord::get_db_block]
set cell_area 0.0
set macro_area 0.0
set cells 0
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
  } elseif {![$master isFiller] && ![regexp {^TAPCELL} [$master getName]]} {
    set cell_area [expr {$cell_area + $area}]
    incr cells
  }
}
set core [$block getCoreArea]
set core_area [expr {[dbu [$core dx]] * [dbu [$core dy]]}]
set report_file $out_dir/9_final.rpt
set report [open $report_file w]
puts $report [format "== cells %d, cell area %.0f um2, macros %.0f um2, core %.0f um2, utilization %.1f%%" \
  $cells $cell_area $macro_area $core_area [expr {100.0 * ($cell_area + $spare_area + $macro_area) / $core_area}]]
puts $report [format "== spare cells %d, %.0f um2" $spares $spare_area]
puts $report "== router violations $violations, antenna violations $antennas"
close $report
report_corner_slack $report_file "final, extracted"
report_clock_skew >> $report_file
report_clock_latency >> $report_file
report_checks -path_delay max -corner ss -group_path_count 10 -format end >> $report_file
report_checks -path_delay min -corner ff -group_path_count 10 -format end >> $report_file
report_checks -path_delay max -corner ss -fields {slew cap fanout} -digits 1 >> $report_file
report_checks -path_delay min -corner ff -digits 1 >> $report_file
