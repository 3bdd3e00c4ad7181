source [file join [file dirname [info script]] common.tcl]
set corner $::env(CORNER)
set mode $::env(HVN_MODE)
read_physical
read_libraries $corner
read_db $out_dir/9_final.odb
set ::clock_tree_built 1
read_constraints
set_propagated_clock [all_clocks]
set block [ord::get_db_block]

# BEFORE
# Wires are estimated from the placement before and after the patch alike,
# since the changed nets have no routes yet.
estimate_parasitics -placement
set report [open $::env(REPORT) w]
set check [expr {$corner eq "SS" ? "max" : "min"}]
puts $report [format "== %s %s before: worst %s slack %.1f ps" $mode $corner $check [worst_slack -$check]]

# PATCH
source $::env(ECO_PATCH)
set before [dict create]
foreach pin_name $eco_endpoints {
  dict set before $pin_name [get_property [get_pins $pin_name] slack_$check]
}
foreach net_name $eco_new_nets {
  if {[$block findNet $net_name] eq "NULL"} {
    odb::dbNet_create $block $net_name
  }
}
set patched {}
foreach connection $eco_connections {
  lassign $connection inst_name pin_name net_name
  set inst [$block findInst $inst_name]
  if {$inst eq "NULL"} {
    error "no instance $inst_name"
  }
  set iterm [$inst findITerm $pin_name]
  set net [$block findNet $net_name]
  if {$iterm eq "NULL" || $net eq "NULL"} {
    error "no pin $inst_name/$pin_name or net $net_name"
  }
  # Spares and their tie nets are dont_touch, so that no repair takes them.
  set held [$inst isDoNotTouch]
  $inst setDoNotTouch 0
  foreach touched [list [$iterm getNet] $net] {
    if {$touched ne "NULL" && [$touched isDoNotTouch]} {
      $touched setDoNotTouch 0
    }
  }
  $iterm disconnect
  $iterm connect $net
  $inst setDoNotTouch $held
  lappend patched $inst_name
}
estimate_parasitics -placement
puts $report [format "== %s %s after: worst %s slack %.1f ps" $mode $corner $check [worst_slack -$check]]

# RELEASE PINS THAT THE PATCH REACHES
foreach pin_name $eco_endpoints {
  set after [get_property [get_pins $pin_name] slack_$check]
  puts $report [format "pin %-70s before %8s after %8s" $pin_name \
    [format %.1f [dict get $before $pin_name]] [format %.1f $after]]
}

# PATHS THROUGH THE PATCH
# Every signal pin of a changed cell, worst path first.
set pins {}
foreach inst_name [lsort -unique $patched] {
  foreach pin [get_pins -of_objects [get_cells $inst_name]] {
    if {![get_property $pin is_clock]} {
      lappend pins $pin
    }
  }
}
set rows {}
foreach pin $pins {
  set path [find_timing_paths -path_delay $check -through $pin]
  if {$path eq ""} {
    continue
  }
  set slack [get_property $path slack]
  if {![string is double -strict $slack]} {
    continue
  }
  lappend rows [list $slack [get_full_name $pin] [get_full_name [get_property $path startpoint]] [get_full_name [get_property $path endpoint]]]
}
set rows [lsort -real -index 0 $rows]
puts $report [format "== %s %s patch: %d pins timed, worst %s slack %s ps" $mode $corner [llength $rows] $check \
  [expr {[llength $rows] ? [format %.1f [lindex $rows 0 0]] : "none"}]]
foreach row $rows {
  puts $report [format "%8.1f  %s  from %s  to %s" {*}$row]
}
close $report
if {[llength $rows] > 0} {
  report_checks -path_delay $check -through [get_pins [lindex $rows 0 1]] -format full_clock_expanded -digits 1 >> $::env(REPORT)
}
