source [file join [file dirname [info script]] common.tcl]

set corner $::env(CORNER)
set mode $::env(HVN_MODE)
set work_dir $::env(HANDOFF_WORK)
set name ${level}_${mode}_[string tolower $corner]
file mkdir $work_dir

read_physical
read_libraries $corner
read_def $::env(HANDOFF_DEF)
read_spef $::env(SPEF)

# The zero-delay pass is the reference of the timing views, which leave out
# the board's driving cell. The budgets take it, as in sign-off.
set source_file [open $::env(SDC)]
set constraints [read $source_file]
close $source_file
set driver_lines [regexp -all -line -inline {^\s*set_driving_cell\s.*$} $constraints]
if {![llength $driver_lines]} {
  error "no driving cell in $::env(SDC)"
}
set constraints [regsub -all -line {^\s*set_driving_cell\s.*$} $constraints ""]
set ports_sdc $work_dir/${name}_ports.sdc
set ports_file [open $ports_sdc w]
puts -nonewline $ports_file $constraints
close $ports_file

# The constraints are read behind the parasitics, as in the routed timing,
# so that the port budgets count from the same register as in sign-off.
# A port delay with a reference pin can be neither replaced nor unset in
# OpenROAD, so the budgets are held back here and set after the zero-delay
# pass. The clock uncertainty is kept to be set again as well.
set budget_commands {}
rename set_input_delay sdc_set_input_delay
rename set_output_delay sdc_set_output_delay
rename set_clock_uncertainty sdc_set_clock_uncertainty
proc set_input_delay {args} {
  lappend ::budget_commands [list set_input_delay {*}$args]
}
proc set_output_delay {args} {
  lappend ::budget_commands [list set_output_delay {*}$args]
}
proc set_clock_uncertainty {args} {
  lappend ::budget_commands [list set_clock_uncertainty {*}$args]
  sdc_set_clock_uncertainty {*}$args
}

set ::clock_tree_built 1
read_sdc $ports_sdc
source $platform_dir/setRC.tcl
set_propagated_clock [all_clocks]
read_spef $::env(SPEF)

foreach command {set_input_delay set_output_delay set_clock_uncertainty} {
  rename $command {}
  rename sdc_$command $command
}
if {[llength [lsearch -all -index 0 $budget_commands set_input_delay]] == 0} {
  error "no port budget read from $ports_sdc"
}

# PORT TIMING
# Worst slack of every port, first with every port at zero delay from clk at
# the pin and no uncertainty, the reference that the timing model is written
# against, then against the block's own budgets. A port held constant has no
# timed path, and OpenROAD would give it a slack all the same.
proc port_slacks {file label} {
  foreach port [get_ports *] {
    set port_name [get_full_name $port]
    if {$port_name eq "clk"} {
      continue
    }
    set setup [get_property $port slack_max]
    set hold [get_property $port slack_min]
    if {[sta::pin_case_logic_value [sta::get_port_pin $port]] in {0 1}} {
      set setup INF
      set hold INF
    }
    puts $file [join [list $label $port_name [get_property $port direction] $setup $hold] "\t"]
  }
}

set timing_file [open $work_dir/${name}_ports.tsv w]
puts $timing_file [join {reference port direction setup_slack hold_slack} "\t"]
puts $timing_file [join [list period - - [get_property [get_clocks clk] period] -] "\t"]

set clock [get_clocks clk]
set data_inputs [get_ports -filter "direction == input" {dec* pe* pc_sw_i* scan_*}]
set_input_delay 0 -clock $clock $data_inputs
set_output_delay 0 -clock $clock [all_outputs]
unset_clock_uncertainty -setup -hold $clock
port_slacks $timing_file pin

unset_input_delay -clock $clock $data_inputs
unset_output_delay -clock $clock [all_outputs]
foreach command $budget_commands {
  {*}$command
}
foreach line $driver_lines {
  eval $line
}
port_slacks $timing_file budget
close $timing_file
