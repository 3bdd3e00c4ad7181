source [file join [file dirname [info script]] common.tcl]
set corner $::env(CORNER)
read_physical
read_libraries $corner
read_def $out_dir/$::env(STAGE).def
read_spef $::env(SPEF)

# CONSTRAINTS
# The SDC is read behind the parasitics, because its port budgets count from
# the register nearest the mean clock arrival, which only extracted wires
# place right. The SPEF is read again behind it, since the timer keeps the
# reduced nets of the arrival search.
set ::clock_tree_built 1
read_constraints
set_propagated_clock [all_clocks]
read_spef $::env(SPEF)

# REPORT
set name [string tolower $corner]
set report_file $::env(REPORT)
set report [open $report_file w]
puts $report [format "== setup %s: worst %.1f ps, tns %.1f ps" $name [worst_slack -max] [total_negative_slack -max]]
puts $report [format "== hold %s: worst %.1f ps, tns %.1f ps" $name [worst_slack -min] [total_negative_slack -min]]
close $report
report_checks -path_delay max -group_path_count 10 -format end >> $report_file
report_checks -path_delay min -group_path_count 10 -format end >> $report_file
report_checks -path_delay max -format full_clock_expanded -fields {slew cap fanout} -digits 1 >> $report_file
report_checks -path_delay min -format full_clock_expanded -digits 1 >> $report_file
