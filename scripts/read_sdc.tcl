# Read one hand-off SDC alone against the final netlists, as a chip timer
# would, and fail on any message about it.
foreach library $::env(SDC_LIBS) {
  read_liberty $library
}
foreach netlist $::env(SDC_NETLISTS) {
  read_verilog $netlist
}
link_design $::env(SDC_TOP)

puts "sdc: reading $::env(SDC_FILE)"
if {[catch {read_sdc $::env(SDC_FILE)} message]} {
  puts "sdc: FAIL, $message"
  exit 1
}
set clock [get_clocks clk]
set inputs [llength [get_ports -filter "direction == input" *]]
set outputs [llength [get_ports -filter "direction == output" *]]
puts [format "sdc: read %s, clk %.1f ps, %d inputs, %d outputs" [file tail $::env(SDC_FILE)] \
  [get_property $clock period] $inputs $outputs]
report_checks -path_delay max -format end -group_path_count 3
report_checks -path_delay min -format end -group_path_count 3
report_check_types -max_slew -max_capacitance -violators
check_setup -verbose

# UNCONSTRAINED ENDPOINTS
# Every one must stand in the list of those that the block leaves
# unconstrained by design, for this mode.
set listed {}
set list_file [open $::env(SDC_UNCONSTRAINED)]
foreach line [lrange [split [read $list_file] "\n"] 1 end] {
  lassign [split $line "\t"] modes endpoint reason
  if {$::env(SDC_MODE) in [split $modes ","]} {
    dict set listed $endpoint $reason
  }
}
close $list_file
with_output_to_variable report {
  check_setup -verbose -unconstrained_endpoints
}
set unconstrained [lmap line [split $report "\n"] {
  if {![string match "  *" $line]} continue
  string trim $line
}]
set unlisted [lmap endpoint $unconstrained {
  if {[dict exists $listed $endpoint]} continue
  set endpoint
}]
puts "sdc: unconstrained [llength $unconstrained] endpoints in $::env(SDC_MODE), [llength $unlisted] of them unlisted"
foreach endpoint [lrange $unlisted 0 19] {
  puts "sdc: FAULT unconstrained $endpoint"
}
dict for {endpoint reason} $listed {
  if {$endpoint in $unconstrained} {
    puts "sdc: listed $endpoint, $reason"
  }
}
if {[llength $unlisted]} {
  exit 1
}
