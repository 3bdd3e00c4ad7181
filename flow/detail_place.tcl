source [file join [file dirname [info script]] common.tcl]
load_stage 4_global_place

# SETTINGS
repair_settings
set_routing_layers -signal M2-$signal_top_layer($level) -clock M4-$signal_top_layer($level)

# INGRESS BOXES
# The partition's ingress boxes guide global placement only. They go before
# the port buffers, so that legalization and repair treat those cells like any
# other.
if {$level eq "hvn_switched"} {
  foreach region [[ord::get_db_block] getRegions] {
    odb::dbRegion_destroy $region
  }
}

# PORT BUFFERS
# Every port that switches meets one buffer before the tree is built. Inputs
# held by case analysis (scan_en, scan_mode) are constant to the timer, which
# skips them, so they get theirs one by one.
set port_cell BUFx4_ASAP7_75t_L
buffer_ports -inputs -outputs -buffer_cell $port_cell

proc port_buffer {bterm} {
  set net [$bterm getNet]
  if {$net eq "NULL" || [$net getSigType] in {POWER GROUND CLOCK} || [$bterm getName] eq $::env(CLOCK_PORT)} {
    return ""
  }
  set iterms [$net getITerms]
  if {[llength $iterms] == 1 && [regexp {^(BUF|HB)} [[[[lindex $iterms 0] getInst] getMaster] getName]]} {
    return [[lindex $iterms 0] getInst]
  }
  return NULL
}

proc buffer_bare_inputs {} {
  global port_cell
  foreach bterm [[ord::get_db_block] getBTerms] {
    if {[$bterm getIoType] eq "INPUT" && [port_buffer $bterm] eq "NULL"} {
      set name [regsub -all {\W} [$bterm getName] _]
      insert_buffer -net [get_nets [[$bterm getNet] getName]] -buffer_cell $port_cell \
        -buffer_name ${name}_buffer -net_name ${name}_buffered
    }
  }
}
buffer_bare_inputs

# TIE CELLS
# Synthesis leaves one tie cell for the constant pins of all the reset
# synchronizer copies, which stand at opposite edges. Each load gets a tie of
# its own beside it, because repair does not buffer a tie net. Ties are
# kept from repair otherwise, so they are let in for this step alone.
if {$level eq "hvn_top"} {
  unset_dont_use TIE*
  repair_tie_fanout -separation 0.5
  set_dont_use TIE*
}

# REPAIR AND LEGALIZE
# The functional constraints hold the scan enables at 0, and repair leaves
# constant nets alone, so the case analysis is lifted while slew and load are
# repaired. Shift mode drives those trees too.
set test_ports [get_ports -quiet {scan_en scan_mode}]
unset_case_analysis $test_ports
estimate_parasitics -placement
repair_design
set_case_analysis 0 $test_ports
detailed_placement

# SETUP REPAIR
# Ideal clocks here, so the margin covers what the clock tree and routes
# will take. The top's worst ends are out of reach of placement, and repair
# would stop early on them, so it is told to close the ends within reach.
estimate_parasitics -placement
set_opt_config -close_reachable 1
set_effort high
repair_timing -setup -setup_margin 10

# Repair takes some port buffers out or folds them into logic. Those are put
# back, and from here on every port buffer is held as it is sized now. At
# the top an output buffer that repair sized below the port cell, while its
# path still had slack at placement, is first given the port cell's size in
# its own threshold, since it drives the board's load and can no longer grow.
buffer_bare_inputs
set port_width [[[ord::get_db] findMaster $port_cell] getWidth]
set held 0
set restored 0
foreach bterm [[ord::get_db_block] getBTerms] {
  set buffer [port_buffer $bterm]
  if {$buffer in {"" NULL}} {
    continue
  }
  set master [$buffer getMaster]
  if {$level eq "hvn_top" && [$bterm getIoType] eq "OUTPUT" && [$master getWidth] < $port_width} {
    regexp {_ASAP7_75t_[A-Z]+$} [$master getName] flavour
    $buffer swapMaster [[ord::get_db] findMaster [regsub {_ASAP7_75t_[A-Z]+$} $port_cell $flavour]]
    incr restored
  }
  $buffer setDoNotTouch 1
  incr held
}
puts "ports: $restored output buffers restored to the port cell's size"
puts "ports: $held buffers held"
detailed_placement
improve_placement
optimize_mirroring
check_placement -verbose

save_stage 5_detail_place
source $flow_dir/report_place.tcl
