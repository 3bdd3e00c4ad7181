proc setting {name args} {
  if {[info exists ::env($name)] && $::env($name) ne ""} {
    return $::env($name)
  }
  if {![llength $args]} {
    puts "CLOCKS FAIL: $name is not set"
    exit 1
  }
  return [lindex $args 0]
}

set level [setting CLOCKS_LEVEL]
set mode [setting CLOCKS_MODE]
set corner [setting CLOCKS_CORNER]
set out_dir [setting CLOCKS_OUT]
set instance [setting CLOCKS_INSTANCE {}]
set skew_limit [setting CLOCKS_SKEW_PS 60]
set slew_limit [setting CLOCKS_SLEW_PS 54]
set listed [setting CLOCKS_LIST 5]
set session "$level $mode $corner"
file mkdir $out_dir

set faults 0
proc fault {text} {
  global faults
  incr faults
  puts "FAULT $text"
}

proc give_up {text} {
  global session
  puts "CLOCKS FAIL $session: $text"
  exit 1
}

proc ps {value} {
  return [format %.1f $value]
}

# Arrivals are judged at SS and slews at TT, which is where sign-off holds
# the clock slew limit.
if {$corner ni {SS TT}} {
  give_up "no rule is judged at corner $corner"
}

# INPUTS
# Every cell library must be of this corner. The memories have a typical
# view only and carry no corner in their names.
set cornered 0
foreach file [setting CLOCKS_LIBS] {
  if {![file readable $file]} {
    give_up "cannot read $file"
  }
  if {[regexp {_(SS|TT|FF)_|_(ss|tt|ff)\.lib} [file tail $file] -> upper lower]} {
    if {[string toupper "$upper$lower"] ne $corner} {
      give_up "[file tail $file] is not of corner $corner"
    }
    incr cornered
  }
}
if {!$cornered} {
  give_up "no library of corner $corner"
}
foreach name {CLOCKS_DEF CLOCKS_SPEF CLOCKS_SDC} {
  if {![file readable [setting $name]]} {
    give_up "cannot read [setting $name]"
  }
}
foreach file [setting CLOCKS_LEFS] {
  if {![file readable $file]} {
    give_up "cannot read $file"
  }
}

# DESIGN
# The cell libraries come before the memories, so that the time unit is the
# picosecond of the cells.
if {[catch {
  foreach file [setting CLOCKS_LEFS] {
    read_lef $file
  }
  foreach file [setting CLOCKS_LIBS] {
    read_liberty $file
  }
  read_def [setting CLOCKS_DEF]
  read_spef [setting CLOCKS_SPEF]
  set ::env(HVN_MODE) $mode
  set ::clock_tree_built 1
  read_sdc [setting CLOCKS_SDC]
  set_propagated_clock [all_clocks]
  # The clock gates' views have a rising arc from CLK to GCLK only as the
  # default arc, which the timer turns off once the test enable is a constant
  # 1. In scan shift every gated register would then have no rising clock, so
  # the case analysis is lifted from the ports that drive the test enables.
  foreach port [setting CLOCKS_FREE_PORTS {}] {
    unset_case_analysis [get_ports $port]
  }
  read_spef [setting CLOCKS_SPEF]
} message]} {
  give_up "reading the layout: $message"
}

if {abs([sta::unit_scale time] - 1e-12) > 1e-15} {
  give_up "the time unit is not 1 ps"
}

# A Tcl error anywhere below ends the session as a failure.
if {[catch {

# CLOCK NETWORK
# The network is walked forward from the clock ports through buffers,
# inverters, clock gates and any other cell, and ends at register clock
# pins, memories and the partition block.
set register_pins [dict create]
set register_cells [dict create]
foreach pin [all_registers -clock_pins] {
  dict set register_pins [get_full_name $pin] 1
  dict set register_cells [get_full_name [get_cells -of_objects $pin]] 1
}

set kinds [dict create]
set drivers {}
set visited [dict create]
set frontier {}
foreach clock [all_clocks] {
  foreach source [get_property $clock sources] {
    lappend frontier [get_nets [get_full_name $source]]
    lappend drivers [get_full_name $source]
  }
}
while {[llength $frontier]} {
  set net [lindex $frontier 0]
  set frontier [lrange $frontier 1 end]
  if {$net eq "" || $net eq "NULL"} {
    continue
  }
  set net_name [get_full_name $net]
  if {[dict exists $visited $net_name]} {
    continue
  }
  dict set visited $net_name 1
  foreach pin [get_pins -quiet -of_objects $net -filter "direction == input"] {
    set name [get_full_name $pin]
    set cell [get_cells -of_objects $pin]
    set cell_name [get_full_name $cell]
    if {$cell_name eq $instance} {
      set kind block
    } elseif {[get_property $cell is_memory] && [get_property $pin is_register_clock]} {
      set kind memory
    } elseif {[dict exists $register_pins $name]} {
      set kind [expr {[regexp {(^|/)spare_g\d+_flop[01]$} $cell_name] ? "spare" : "register"}]
    } elseif {[dict exists $register_cells $cell_name] || [get_property $cell is_memory]} {
      set kind data
      fault "the clock reaches $name, which is no clock pin"
    } elseif {[get_property $cell is_clock_gate]} {
      set kind gate
    } elseif {[get_property $cell is_buffer] || [get_property $cell is_inverter]} {
      set kind buffer
    } else {
      set kind logic
    }
    dict set kinds $name $kind
    if {$kind in {gate buffer logic}} {
      foreach output [get_pins -of_objects $cell -filter "direction == output"] {
        dict set kinds [get_full_name $output] $kind
        lappend drivers [get_full_name $output]
        lappend frontier [get_nets -of_objects $output]
      }
    }
  }
}

# Every register clocked by a clock, and every memory, must have been reached.
foreach name [dict keys $register_pins] {
  if {![dict exists $kinds $name]} {
    fault "register clock pin $name is not reached from a clock port"
  }
}
set reached [dict create]
dict for {name kind} $kinds {
  if {$kind eq "memory"} {
    dict set reached [get_full_name [get_cells -of_objects [get_pins $name]]] 1
  }
}
foreach memory [get_cells -quiet -filter "is_memory == 1" *] {
  if {![dict exists $reached [get_full_name $memory]]} {
    fault "memory [get_full_name $memory] has no clock pin reached from a clock port"
  }
}

# PARASITICS
# A clock net without extracted wires would time as if it had none.
report_parasitic_annotation -report_unannotated > $out_dir/annotation.rpt
set stream [open $out_dir/annotation.rpt]
set annotation [read $stream]
close $stream
if {![regexp {Found \d+} $annotation]} {
  give_up "the annotation report has no count"
}
foreach line [split $annotation "\n"] {
  if {[regexp {^ (\S+)$} $line -> name] && $name in $drivers} {
    fault "clock driver $name has no parasitics"
  }
}

# FIGURES
set pins_file [open $out_dir/pins.tsv w]
puts $pins_file [join {pin kind arrival_ps slew_ps} "\t"]
set figures [dict create]
dict for {name kind} $kinds {
  set pin [get_pins $name]
  set arrival [get_property $pin arrival_max_rise]
  set rise [get_property $pin slew_max_rise]
  set fall [get_property $pin slew_max_fall]
  foreach value [list $arrival $rise $fall] {
    if {![string is double -strict $value] || [string match -nocase *inf* $value]} {
      give_up "no timing figure at $name ('$value')"
    }
  }
  set slew [expr {max($rise, $fall)}]
  dict set figures $name [list $kind $arrival $slew]
  puts $pins_file [join [list $name $kind [ps $arrival] [ps $slew]] "\t"]
}
close $pins_file

proc pins_of {wanted} {
  global figures
  set found {}
  dict for {name figure} $figures {
    if {[lindex $figure 0] in $wanted} {
      lappend found [list $name {*}$figure]
    }
  }
  return $found
}

foreach kind {register spare memory} {
  if {![llength [pins_of $kind]]} {
    give_up "no $kind clock pin in the clock network"
  }
}

# MEMORY CLOCK GATES
# Each memory clock pin is followed back through buffers and inverters to
# its clock gate. The leaf is the buffer that drives the memory pin.
proc driver_of {pin} {
  set net [get_nets -of_objects $pin]
  set driver [get_pins -quiet -of_objects $net -filter "direction == output"]
  if {[llength $driver] == 1} {
    return [list pin $driver]
  }
  set port [get_ports -quiet -of_objects $net -filter "direction == input"]
  if {[llength $port] == 1} {
    return [list port $port]
  }
  return [list none {}]
}

set memory_gates [dict create]
set gated 0
foreach memory [lsort -index 0 [pins_of memory]] {
  set name [lindex $memory 0]
  set pin [get_pins $name]
  set leaf -
  set gate -
  while {1} {
    lassign [driver_of $pin] what driver
    if {$what ne "pin"} {
      set gate [expr {$what eq "port" ? "port [get_full_name $driver]" : "none"}]
      break
    }
    set cell [get_cells -of_objects $driver]
    if {[get_property $cell is_clock_gate]} {
      set gate [get_full_name $cell]
      incr gated
      break
    }
    if {!([get_property $cell is_buffer] || [get_property $cell is_inverter])} {
      set gate "logic [get_full_name $cell]"
      break
    }
    if {$leaf eq "-"} {
      set leaf [get_full_name $cell]
    }
    set pin [get_pins -of_objects $cell -filter "direction == input"]
  }
  dict set memory_gates $name [list $gate $leaf]
  if {[string match "port *" $gate] || [string match "logic *" $gate] || $gate eq "none"} {
    fault "memory clock pin $name is not behind a clock gate (driven from $gate)"
  }
}
set memory_count [dict size $memory_gates]
puts "clocks: $session memory clock pins $memory_count, behind a gate $gated"

proc spread {pins} {
  set values [lmap pin $pins {lindex $pin 2}]
  set total [expr [join $values +]]
  return [list [llength $values] [tcl::mathfunc::min {*}$values] [tcl::mathfunc::max {*}$values] \
    [expr {$total / [llength $values]}]]
}

# ARRIVALS AT SS
# Spare flops must arrive within the range of the functional registers, and
# the skew over registers, memories and spare flops together is limited.
if {$corner eq "SS"} {
  foreach kind {register memory spare} {
    lassign [spread [pins_of $kind]] count low high mean
    dict set range $kind [list $low $high]
    puts "clocks: $session arrival $kind count $count min [ps $low] max [ps $high] mean [ps $mean] ps"
  }
  foreach block [pins_of block] {
    puts "clocks: $session arrival block [lindex $block 0] [ps [lindex $block 2]] ps, not counted in the skew"
  }

  lassign [dict get $range register] low high
  set outside 0
  foreach spare [lsort -real -index 2 [pins_of spare]] {
    set arrival [lindex $spare 2]
    if {$arrival < $low} {
      incr outside
      fault "spare clock pin [lindex $spare 0] arrives at [ps $arrival] ps, [ps [expr {$low - $arrival}]] ps before the earliest register"
    } elseif {$arrival > $high} {
      incr outside
      fault "spare clock pin [lindex $spare 0] arrives at [ps $arrival] ps, [ps [expr {$arrival - $high}]] ps after the latest register"
    }
  }
  puts "clocks: $session spares outside the register range $outside of [llength [pins_of spare]]"

  set sinks [lsort -real -index 2 [pins_of {register memory spare}]]
  set skew [expr {[lindex $sinks end 2] - [lindex $sinks 0 2]}]
  puts "clocks: $session skew [ps $skew] ps over [llength $sinks] pins, limit $skew_limit ps"
  if {$skew > $skew_limit} {
    fault "skew [ps $skew] ps over registers, memories and spare flops is above $skew_limit ps"
  }
  puts "earliest pins:"
  foreach sink [lrange $sinks 0 [expr {$listed - 1}]] {
    puts [format "  %8s ps  %-8s %s" [ps [lindex $sink 2]] [lindex $sink 1] [lindex $sink 0]]
  }
  puts "latest pins:"
  foreach sink [lreverse [lrange $sinks end-[expr {$listed - 1}] end]] {
    puts [format "  %8s ps  %-8s %s" [ps [lindex $sink 2]] [lindex $sink 1] [lindex $sink 0]]
  }
}

# SLEWS AT TT
# The limit holds at every clock pin: registers, spare flops, memories, the
# partition's clock pin at the top and the clock gates' inputs. The buffers
# and gate outputs inside the tree are listed beside them, unjudged.
if {$corner eq "TT"} {
  set network [lsort -real -decreasing -index 3 [pins_of {register spare memory block gate buffer logic}]]
  set clock_pins {}
  set inner_pins {}
  foreach pin $network {
    set kind [lindex $pin 1]
    if {$kind in {register spare memory block}
        || ($kind eq "gate" && [get_property [get_pins [lindex $pin 0]] direction] eq "input")} {
      lappend clock_pins $pin
    } else {
      lappend inner_pins $pin
    }
  }
  if {![llength $clock_pins] || ![llength $inner_pins]} {
    give_up "no clock pin or no tree pin to judge"
  }
  set over 0
  foreach pin $clock_pins {
    if {[lindex $pin 3] > $slew_limit} {
      incr over
      fault "clock slew [ps [lindex $pin 3]] ps at [lindex $pin 0] ([lindex $pin 1]) is above $slew_limit ps"
    }
  }
  set worst [lindex $clock_pins 0]
  puts "clocks: $session slew worst [ps [lindex $worst 3]] ps at [lindex $worst 0], [llength $clock_pins] clock pins, $over above $slew_limit ps"
  set inner [lindex $inner_pins 0]
  set inner_over [llength [lmap pin $inner_pins {expr {[lindex $pin 3] > $slew_limit ? 1 : [continue]}}]]
  puts "clocks: $session slew inside the tree worst [ps [lindex $inner 3]] ps at [lindex $inner 0], [llength $inner_pins] buffer and gate output pins, $inner_over above $slew_limit ps, not judged"
  puts "worst slews at clock pins:"
  foreach pin [lrange $clock_pins 0 [expr {$listed - 1}]] {
    puts [format "  %8s ps  %-8s %s" [ps [lindex $pin 3]] [lindex $pin 1] [lindex $pin 0]]
  }
  puts "worst slews inside the tree:"
  foreach pin [lrange $inner_pins 0 [expr {$listed - 1}]] {
    puts [format "  %8s ps  %-8s %s" [ps [lindex $pin 3]] [lindex $pin 1] [lindex $pin 0]]
  }

  # The memory table takes each pin's arrival from the SS session of the
  # same level and mode.
  set arrivals [dict create]
  set table_file [setting CLOCKS_ARRIVALS]
  if {![file readable $table_file]} {
    give_up "cannot read the SS arrivals $table_file"
  }
  set stream [open $table_file]
  foreach line [lrange [split [string trim [read $stream]] "\n"] 1 end] {
    lassign [split $line "\t"] name kind arrival
    dict set arrivals $name $arrival
  }
  close $stream
  set table [open $out_dir/memories.tsv w]
  puts $table [join {pin gate leaf arrival_ss_ps slew_tt_ps} "\t"]
  puts "memory clock pins (SS arrival, TT slew, pin, gate, leaf):"
  dict for {name gate_leaf} $memory_gates {
    if {![dict exists $arrivals $name] || ![string is double -strict [dict get $arrivals $name]]} {
      give_up "no SS arrival for $name in $table_file"
    }
    set row [list $name {*}$gate_leaf [dict get $arrivals $name] [ps [lindex [dict get $figures $name] 2]]]
    puts $table [join $row "\t"]
    puts [format "  %8s ps  %6s ps  %s  %s  %s" [lindex $row 3] [lindex $row 4] $name {*}$gate_leaf]
  }
  close $table
}

} message]} {
  puts $::errorInfo
  give_up "stopped: $message"
}

if {$faults} {
  puts "CLOCKS FAIL $session: $faults faults"
  exit 1
}
puts "CLOCKS PASS $session"
