# Clock arrival at every register of both levels, timed flat from the routed
# netlists and parasitics at one corner, without the on-chip variation derate.
set corner $::env(CLOCK_CORNER)
set instance $::env(CLOCK_INSTANCE)
foreach file $::env(CLOCK_LIBS) {
  read_liberty $file
}
foreach file $::env(CLOCK_NETLISTS) {
  read_verilog $file
}
link_design $::env(CLOCK_TOP)
read_spef $::env(CLOCK_SPEF)
read_spef -path $instance $::env(CLOCK_INSTANCE_SPEF)
set ::clock_tree_built 1
read_sdc $::env(CLOCK_SDC)
set_propagated_clock [all_clocks]
unset_timing_derate

# ARRIVALS BY KIND
# Registers of the top, registers of the partition and memory clock pins are
# counted apart. Clock gates are no registers here.
set arrivals [dict create]
foreach pin [all_registers -clock_pins -rise_clock clk] {
  set name [get_full_name $pin]
  set cell [get_cells -of_objects $pin]
  set kind [expr {[string match fakeram* [get_property $cell ref_name]] ? "memories" : "registers"}]
  set level [expr {[string match $instance/* $name] ? "partition" : "top"}]
  set early [get_property $pin arrival_min_rise]
  set late [get_property $pin arrival_max_rise]
  if {![string is double -strict $early] || ![string is double -strict $late]} {
    puts "clock: FAIL, no arrival at $name"
    exit 1
  }
  dict lappend arrivals "$level $kind" [list $early $late $name]
}

set file [open $::env(CLOCK_OUT) w]
puts $file [join {corner level kind pins earliest_ps earliest_pin latest_ps latest_pin spread_ps} "\t"]
foreach key {{top registers} {partition registers} {top memories} {partition memories}} {
  if {![dict exists $arrivals $key]} {
    puts "clock: FAIL, no [join $key] clocked"
    exit 1
  }
  set pins [dict get $arrivals $key]
  set first [lindex [lsort -real -index 0 $pins] 0]
  set last [lindex [lsort -real -index 1 $pins] end]
  set row [list $corner {*}$key [llength $pins] \
    [format %.1f [lindex $first 0]] [lindex $first 2] [format %.1f [lindex $last 1]] [lindex $last 2] \
    [format %.1f [expr {[lindex $last 1] - [lindex $first 0]}]]]
  puts $file [join $row "\t"]
  puts "clock: [join $row { }]"
}
close $file
