# KIT SPREAD
# A register and a buffer of the kit, timed at one corner with a 5 ps clock
# slew and no load, so that their TT and SS delays give the kit's own spread.
set netlist $::env(SPREAD_DIR)/spread.v
set file [open $netlist w]
puts $file "module spread (clk, d, q);
  input clk, d;
  output q;
  wire n;
  DFFHQNx1_ASAP7_75t_R u_flop (.CLK(clk), .D(d), .QN(n));
  BUFx4_ASAP7_75t_R u_buf (.A(n), .Y(q));
endmodule"
close $file

foreach file $::env(SPREAD_LIBS) {
  read_liberty $file
}
read_verilog $netlist
link_design spread
create_clock -name clk -period 1000 [get_ports clk]
set_input_transition 5 [get_ports clk]
set_load 0 [get_ports q]
set_output_delay 0 -clock clk [get_ports q]

set path [lindex [find_timing_paths -to [get_ports q]] 0]
set times {}
foreach point [get_property $path points] {
  lappend times [get_full_name [get_property $point pin]] [get_property $point arrival]
}
# The clock is ideal, so the register's clock pin sees the edge at 0.
set flop [dict get $times u_flop/QN]
set buffer [expr {[dict get $times u_buf/Y] - [dict get $times u_flop/QN]}]
puts [format "== %s: DFFHQNx1 clock to QN %.1f ps, BUFx4 %.1f ps" $::env(SPREAD_CORNER) $flop $buffer]
