source [file join [file dirname [info script]] common.tcl]
set corner $::env(CORNER)
load_routed_timing $::env(STAGE) $::env(SPEF) $corner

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
