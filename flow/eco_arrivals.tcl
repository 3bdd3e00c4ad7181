source [file join [file dirname [info script]] common.tcl]
set corner $::env(CORNER)
read_physical
read_libraries $corner
read_db $out_dir/9_final.odb
set ::clock_tree_built 1
read_constraints
set_propagated_clock [all_clocks]
read_spef $out_dir/9_final_rc.spef

# SPARE FLOPS
# Clock arrival at each spare flop on the routed tree, for the choice of late
# flops in a change.
set table [open $::env(TABLE) w]
puts $table "flop\tx_um\ty_um\tarrival_ps"
foreach inst [[ord::get_db_block] getInsts] {
  set name [$inst getName]
  if {![regexp {^spare_g\d+_flop\d$} $name]} {
    continue
  }
  set arrival [get_property [get_pins $name/CLK] arrival_max_rise]
  if {![string is double -strict $arrival]} {
    error "no clock arrival at $name/CLK"
  }
  lassign [$inst getLocation] x y
  puts $table [format "%s\t%.2f\t%.2f\t%.1f" $name [expr {$x / 1000.0}] [expr {$y / 1000.0}] $arrival]
}
close $table
