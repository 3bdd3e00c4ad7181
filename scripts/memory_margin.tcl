source [file join [file dirname [info script]] .. flow common.tcl]
source $flow_dir/lanes.tcl
load_routed_timing $::env(STAGE) $::env(SPEF) SS

# NEXT-STATE LOOPS
# Every path that starts at a bank read, engine by engine.
set engines {}
foreach lane [find_lanes] {
  foreach engine [dict get $lane engines] {
    lappend engines [dict get $engine path] [lmap bank [dict get $engine banks] {get_cells [sta_name [$bank getName]]}]
  }
}

proc loop_slacks {} {
  global engines
  set slacks {}
  foreach {path banks} $engines {
    set found [find_timing_paths -path_delay max -group_path_count 1 -from $banks]
    if {[llength $found] == 0} {
      error "no path from the banks of $path"
    }
    lappend slacks $path [get_property [lindex $found 0] slack]
  }
  return $slacks
}

set report [open $::env(REPORT) w]
foreach {path slack} [loop_slacks] {
  puts $report [format "loop %-50s %7.1f ps" $path $slack]
}

# SLOWER MEMORIES
# The memories' corner allowance is raised from the constraints' 10% in steps
# of 1%, delays with the 5% OCV on top and checks without, until a loop
# misses setup.
set memories {fakeram_256x128 fakeram7_256x32 fakeram7_64x21}
set allowance 10
set worst [tcl::mathfunc::min {*}[dict values [loop_slacks]]]
while {$worst >= 0.0 && $allowance < 100} {
  incr allowance
  set factor [expr {1.0 + $allowance / 100.0}]
  foreach macro $memories {
    set_timing_derate -late [expr {$factor * 1.05}] -cell_delay [get_lib_cells $macro/$macro]
    set_timing_derate -late $factor -cell_check [get_lib_cells $macro/$macro]
  }
  set worst [tcl::mathfunc::min {*}[dict values [loop_slacks]]]
  puts $report [format "allowance %d%%: worst loop %.1f ps" $allowance $worst]
}
if {$worst >= 0.0} {
  error "the loops still meet setup at an allowance of $allowance%"
}
puts $report [format "== loops meet setup up to a memory allowance of %d%% at SS, and miss at %d%%" \
  [expr {$allowance - 1}] $allowance]
close $report
