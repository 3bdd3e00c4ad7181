source [file join [file dirname [info script]] common.tcl]

# The port budgets count from a register that the constraints pick at the
# routed tree's mean arrival, so the mode is written from the routed top with
# its parasitics read first.
set mode $::env(HVN_MODE)
read_physical
read_libraries SS
read_def $::env(HANDOFF_DEF)
read_spef $::env(SPEF)
set ::clock_tree_built 1
read_sdc $::env(SDC)
source $platform_dir/setRC.tcl
set_propagated_clock [all_clocks]
read_spef $::env(SPEF)

# The chip reads this file at every corner, so the driving cell names no
# library.
set written $::env(HANDOFF_WORK)/${level}_${mode}_written.sdc
write_sdc -digits 4 $written
set file [open $written]
set constraints [read $file]
close $file
regsub -all -line {^# libraries:.*\n} $constraints "" constraints
regsub -all { -library \S+} $constraints "" constraints
set file [open $::env(SDC_OUT) w]
puts -nonewline $file $constraints
close $file
