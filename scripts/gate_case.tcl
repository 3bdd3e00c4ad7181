foreach library $::env(SDC_LIBS) {
  read_liberty $library
}
foreach netlist $::env(SDC_NETLISTS) {
  read_verilog $netlist
}
link_design $::env(SDC_TOP)

set source_file [open $::env(SDC_FILE)]
set constraints [read $source_file]
close $source_file
read_sdc $::env(SDC_FILE)

# CHECKED PINS BY LIBRARY CELL
# A clock gate passes its clock pin to an output and checks its enables
# against the same pin. A register checks its data pins against a clock pin
# that launches no combinational path.
proc checked_pins {library_cell} {
  set checked {}
  set passing {}
  foreach arc_set [$library_cell timing_arc_sets] {
    set role [$arc_set role]
    if {$role eq "setup"} {
      dict set checked [[$arc_set to] name] [[$arc_set from] name]
    } elseif {$role eq "combinational"} {
      lappend passing [[$arc_set from] name]
    }
  }
  set gate_pins {}
  set register_pins {}
  dict for {pin clock} $checked {
    if {$clock in $passing} {
      lappend gate_pins $pin
    } else {
      lappend register_pins $pin
    }
  }
  return [list $gate_pins $register_pins]
}

set gate_pins {}
set register_pins {}
set kinds {}
foreach instance [get_cells -hierarchical *] {
  set library_cell [get_property $instance liberty_cell]
  if {$library_cell in {"" NULL}} {
    continue
  }
  set name [get_name $library_cell]
  if {![dict exists $kinds $name]} {
    dict set kinds $name [checked_pins $library_cell]
  }
  lassign [dict get $kinds $name] gates registers
  foreach pin [get_pins -of_objects $instance] {
    set pin_name [get_property $pin lib_pin_name]
    if {$pin_name in $gates} {
      lappend gate_pins $pin
    } elseif {$pin_name in $registers} {
      lappend register_pins $pin
    }
  }
}

proc held {pins} {
  with_output_to_variable ignored {
    report_worst_slack -max
  }
  set values {}
  foreach pin $pins {
    set value [sta::pin_sim_logic_value $pin]
    if {$value in {0 1}} {
      dict set values [get_full_name $pin] $value
    }
  }
  return $values
}

proc open_gates {} {
  return [dict filter [held $::gate_pins] value 1]
}

# PORTS THAT HOLD A GATE OPEN
# A chip timer passes no clock edge through a clock gate whose enable is a
# constant 1. Each port whose case value does that is freed, and the value
# goes to the register pins that the port alone holds.
set open_before [open_gates]
set registers_before [held $register_pins]
puts "case: [llength $gate_pins] clock gate enables, [dict size $open_before] held open"
set moved {}
foreach {line value port} [regexp -all -line -inline {^set_case_analysis ([01]) \[get_ports \{([^\}]+)\}\]$} $constraints] {
  if {![dict size $open_before]} {
    break
  }
  unset_case_analysis [get_ports $port]
  set open_after [open_gates]
  if {[dict size $open_after] == [dict size $open_before]} {
    set_case_analysis $value [get_ports $port]
    continue
  }
  set registers_after [held $register_pins]
  set pins {}
  dict for {pin held_value} $registers_before {
    if {![dict exists $registers_after $pin]} {
      lappend pins $pin $held_value
    }
  }
  dict set moved $line $pins
  puts "case: $port moved to [expr {[llength $pins] / 2}] register pins, [dict size $open_after] enables still held open"
  set open_before $open_after
  set registers_before $registers_after
}
if {[dict size [open_gates]]} {
  error "[dict size [open_gates]] clock gate enables are still held open, such as [lindex [dict keys [open_gates]] 0]"
}

# WRITTEN AGAIN
dict for {line pins} $moved {
  regexp {get_ports \{([^\}]+)\}} $line -> port
  set lines [list \
    "# $port is held at the register pins that it reaches, not at its port. A timer passes no clock" \
    "# through a clock gate whose enable is held at 1, and would leave the gate's registers untimed."]
  foreach {pin value} $pins {
    lappend lines "set_case_analysis $value \[get_pins {$pin}\]"
  }
  set constraints [string map [list $line [join $lines "\n"]] $constraints]
}
set out_file [open $::env(SDC_OUT) w]
puts -nonewline $out_file $constraints
close $out_file
puts "case: wrote $::env(SDC_OUT), [dict size $moved] ports moved"
