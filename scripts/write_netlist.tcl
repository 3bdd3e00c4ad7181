set platform_dir $::env(PLATFORM_DIR)
read_lef $platform_dir/lef/asap7_tech_1x_201209.lef
foreach flavour {R L SL} {
  read_lef $platform_dir/lef/asap7sc7p5t_28_${flavour}_1x_220121a.lef
}
foreach lef $::env(EXTRA_LEFS) {
  read_lef $lef
}
read_def $::env(DEF)

# Verilog has one name space for nets, ports and instances. A net named
# like an instance, or like a port that it does not reach (the old net of a
# restitched scan output), gets a suffix in this copy.
set block [ord::get_db_block]
set renamed 0
foreach net [$block getNets] {
  set name [$net getName]
  set port [$block findBTerm $name]
  if {[$block findInst $name] ne "NULL" || ($port ne "NULL" && [$port getNet] ne $net)} {
    $net rename "${name}_net"
    incr renamed
  }
}
puts "netlist: $renamed nets renamed"
write_verilog $::env(VERILOG)
