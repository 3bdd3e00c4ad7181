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
