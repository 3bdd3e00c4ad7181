source [file join [file dirname [info script]] common.tcl]
set corner $::env(CORNER)
load_routed_timing $::env(STAGE) $::env(SPEF) $corner

# HOLD CELLS ON LATE PATHS
# Hold repair before routing pads some port paths by more than the routed
# wires need, and where the padding sits on a branch that a late path shares,
# it costs that path its setup. At SS every delay cell on the worst path of an
# end that misses setup is a candidate. At FF a candidate is taken out, or
# made smaller, only if the worst hold slack through its output keeps the
# margin below once its own delay is gone or cut, and the cells changed for
# one end together stay within that.

set list_file $::env(TRIM_LIST)
set candidate_file $list_file.candidates
# The constraints hold 8 ps of hold uncertainty already, and 3 ps more covers
# the new route of the changed nets.
set hold_keep 3.0

# At the top, ends under 10 ps of setup count as late too. Timed flat with
# the partition, the port budgets count from a register of the joined tree,
# which arrives some 7 ps later than the top's own reference, so the top's
# late port paths lose that much there.
set setup_target [dict get {hvn_switched 0.0 hvn_top 10.0} $level]

if {$corner eq "SS"} {
  set registers [dict create]
  foreach register [all_registers -cells] {
    dict set registers [get_full_name $register] 1
  }
  set out [open $candidate_file w]
  set paths [find_timing_paths -path_delay max -group_path_count 2000 -endpoint_path_count 1 -slack_max $setup_target]
  # The paths are read out first, since a later query of slack can time the
  # design again and leave the path objects dangling.
  set records {}
  foreach path $paths {
    lappend records [list [get_full_name [get_property $path endpoint]] [get_property $path slack] \
      [lmap point [get_property $path points] {get_property $point pin}]]
  }
  foreach record $records {
    lassign $record end slack path_pins
    foreach pin $path_pins {
      set cell [get_cells -quiet -of_objects $pin]
      if {$cell eq "" || [get_property $pin direction] ne "output"} {
        continue
      }
      if {![regexp {^HB} [get_property $cell ref_name]]} {
        continue
      }
      # A cell on a port's net may change size, but is taken out only if
      # the port then still drives one load.
      set port_net 0
      foreach cell_pin [get_pins -of_objects $cell] {
        set net [get_nets -quiet -of_objects $cell_pin]
        if {$net ne "" && [llength [get_ports -quiet -of_objects $net]] > 0} {
          set port_net 1
        }
      }

      # A cell that feeds one register pin from a one-output gate may move
      # onto the gate's other inputs instead, the ones that need its delay.
      # Their setup slack at SS and the cell's own delay here decide that.
      set gate ""
      set through ""
      set others {}
      set input [get_pins -of_objects $cell -filter "direction == input"]
      set loads [get_pins -quiet -of_objects [get_nets -of_objects [get_pins -of_objects $cell -filter "direction == output"]] -filter "direction == input"]
      set drivers [get_pins -quiet -of_objects [get_nets -of_objects $input] -filter "direction == output"]
      if {[llength $loads] == 1 && [llength $drivers] == 1} {
        set gate_cell [get_cells -quiet -of_objects $drivers]
        if {$gate_cell ne "" && ![dict exists $registers [get_full_name $gate_cell]]
            && [llength [get_pins -of_objects $gate_cell -filter "direction == output"]] == 1} {
          set gate [get_full_name $gate_cell]
          foreach other_pin $path_pins {
            if {[get_cells -quiet -of_objects $other_pin] eq $gate_cell && [get_property $other_pin direction] eq "input"} {
              set through [get_property $other_pin lib_pin_name]
            }
          }
          foreach gate_pin [get_pins -of_objects $gate_cell -filter "direction == input"] {
            set pin_name [get_property $gate_pin lib_pin_name]
            if {$pin_name ne $through} {
              lappend others [list $pin_name [get_property $gate_pin slack_max]]
            }
          }
        }
      }
      set delay [expr {[get_property [get_pins -of_objects $cell -filter "direction == output"] arrival_max_rise] \
        - [get_property $input arrival_max_rise]}]
      set removable [expr {!$port_net || [llength $loads] == 1}]
      puts $out [list [get_full_name $cell] $end [format %.1f $slack] $gate $through $others [format %.1f $delay] $removable]
    }
  }
  close $out
  puts "trim: [llength $paths] ends under $setup_target ps of setup"
  exit
}

set candidates {}
set file [open $candidate_file]
foreach line [split [read $file] "\n"] {
  if {$line ne ""} {
    lappend candidates $line
  }
}
close $file

proc cell_delay {name} {
  set output [get_pins $name/Y]
  set input [get_pins $name/A]
  set delay 0.0
  foreach edge {rise fall} {
    set times [list [get_property $output arrival_min_$edge] [get_property $input arrival_min_$edge]]
    foreach time $times {
      if {![string is double -strict $time] || abs($time) > 1e6} {
        return ""
      }
    }
    set delay [expr {max($delay, [lindex $times 0] - [lindex $times 1])}]
  }
  return $delay
}

proc sized_master {size flavour} {
  if {$size == 0} {
    return BUFx2_ASAP7_75t_$flavour
  }
  return HB${size}xp67_ASAP7_75t_$flavour
}

# Each candidate is taken out if hold allows, or else made the smallest size
# that hold allows, down to a plain BUFx2 (size 0).
set room [dict create]
set edits {}
set done {}
foreach candidate $candidates {
  lassign $candidate name end slack gate through others late_delay removable
  if {[lsearch -exact $done $name] >= 0} {
    continue
  }
  set master_name [get_property [get_cells $name] ref_name]
  regexp {^HB(\d)xp67_ASAP7_75t_(.*)$} $master_name -> size flavour
  set delay [cell_delay $name]
  set hold [get_property [get_pins $name/Y] slack_min]
  if {$delay eq "" || ![string is double -strict $hold]} {
    error "trim: $name on a late path has no hold timing at FF"
  }
  # The end's own hold slack less what earlier changes on its path took,
  # beside the worst hold through the cell, which also counts its other loads.
  if {![dict exists $room $end]} {
    dict set room $end [get_property [get_pins [sta_name $end]] slack_min]
  }
  set available [expr {min([dict get $room $end], $hold)}]
  if {$removable && $available - $delay >= $hold_keep} {
    dict set room $end [expr {[dict get $room $end] - $delay}]
    lappend done $name
    lappend edits [list remove $name]
    puts [format "trim: remove %s on %s (setup %s ps), hold %.1f ps, %.1f ps left" $name $end $slack $hold [expr {$available - $delay}]]
  } else {
    # Smaller cells are tried in place, the fastest first, and the first that
    # keeps hold stays in for the candidates after it.
    set original [get_lib_cells */$master_name]
    for {set smaller 0} {$smaller < $size} {incr smaller} {
      set option [get_lib_cells -quiet */[sized_master $smaller $flavour]]
      if {$option eq ""} {
        continue
      }
      replace_cell [get_cells [sta_name $name]] $option
      set trial_delay [cell_delay $name]
      set trial_hold [get_property [get_pins [sta_name $name]/Y] slack_min]
      set left -1e9
      if {$trial_delay ne "" && [string is double -strict $trial_hold]} {
        set left [expr {min([dict get $room $end] - $delay + $trial_delay, $trial_hold)}]
        set end_left [expr {[dict get $room $end] - $delay + $trial_delay}]
      }
      if {$left >= $hold_keep && $trial_delay < $delay} {
        dict set room $end $end_left
        lappend done $name
        lappend edits [list swap $name [get_name $option]]
        puts [format "trim: %s %s on %s (setup %s ps), hold %.1f ps, %.1f ps left" [get_name $option] $name $end $slack $hold $left]
        break
      }
      replace_cell [get_cells [sta_name $name]] $original
    }
  }
  if {[lsearch -exact $done $name] >= 0 || $gate eq "" || $through eq ""} {
    continue
  }

  # The move: the late path's input keeps its hold without the cell, and
  # each other input that needs the delay has the setup slack to take it.
  set gate_sta [get_cells [sta_name $gate]]
  set through_hold [get_property [get_pins -of_objects $gate_sta -filter "lib_pin_name == $through"] slack_min]
  if {![string is double -strict $through_hold] || $through_hold - $delay < $hold_keep} {
    continue
  }
  set targets {}
  set fits 1
  foreach other $others {
    lassign $other pin_name setup
    set pin_hold [get_property [get_pins -of_objects $gate_sta -filter "lib_pin_name == $pin_name"] slack_min]
    if {![string is double -strict $pin_hold] || $pin_hold - $delay >= $hold_keep} {
      continue
    }
    if {![string is double -strict $setup] || $setup - $late_delay < $hold_keep} {
      set fits 0
    }
    lappend targets $pin_name
  }
  if {$fits && [llength $targets] > 0} {
    lappend done $name
    lappend edits [list move $name $gate $targets]
    puts [format "trim: move %s on %s (setup %s ps) to %s pins %s, hold on the late input %.1f ps less %.1f ps" \
      $name $end $slack $gate $targets $through_hold $delay]
  }
}
set out [open $list_file w]
foreach edit $edits {
  puts $out $edit
}
close $out
puts "trim: [llength $edits] of [llength [lsort -unique [lmap candidate $candidates {lindex $candidate 0}]]] delay cells to take out or make smaller"
