source [file join [file dirname [info script]] common.tcl]
source $flow_dir/corners.tcl
set ::clock_tree_built 1
load_corners 9_final
set_propagated_clock [all_clocks]
repair_settings
set top_layer $signal_top_layer($level)
set_routing_layers -signal M2-$top_layer -clock M4-$top_layer
set eco_dir $::env(ECO_DIR)
set block [ord::get_db_block]

proc pin_names {net} {
  set names {}
  foreach iterm [$net getITerms] {
    lappend names [[$iterm getInst] getName]/[[$iterm getMTerm] getName]
  }
  foreach bterm [$net getBTerms] {
    lappend names [$bterm getName]
  }
  return [lsort $names]
}

proc place_state {inst} {
  return [list [$inst getLocation] [$inst getOrient] [[$inst getMaster] getName]]
}

# Centre of a net's placed pins, leaving out those of the given cell.
proc net_centre {net skip} {
  set x 0.0
  set y 0.0
  set count 0
  foreach iterm [$net getITerms] {
    set inst [$iterm getInst]
    if {$inst eq $skip || ![$inst isPlaced]} {
      continue
    }
    set box [$inst getBBox]
    set x [expr {$x + ([$box xMin] + [$box xMax]) / 2.0}]
    set y [expr {$y + ([$box yMin] + [$box yMax]) / 2.0}]
    incr count
  }
  foreach bterm [$net getBTerms] {
    if {[llength [$bterm getBPins]] > 0} {
      set box [$bterm getBBox]
      set x [expr {$x + ([$box xMin] + [$box xMax]) / 2.0}]
      set y [expr {$y + ([$box yMin] + [$box yMax]) / 2.0}]
      incr count
    }
  }
  if {$count == 0} {
    return {}
  }
  return [list [expr {$x / $count}] [expr {$y / $count}]]
}

proc destroy_wire {net} {
  if {[$net getWire] ne "NULL"} {
    odb::dbWire_destroy [$net getWire]
  }
}

# Places each cell at the weighted mean of its nets' centres. A pin counts
# once unless the weights, keyed by cell/pin, say otherwise.
proc place_at_centres {cells {weights {}}} {
  set waiting $cells
  while {[llength $waiting] > 0} {
    set next {}
    foreach inst $waiting {
      set x 0.0
      set y 0.0
      set votes 0.0
      foreach iterm [$inst getITerms] {
        set net [$iterm getNet]
        if {$net eq "NULL" || [$net isSpecial]} {
          continue
        }
        set centre [net_centre $net $inst]
        if {$centre eq {}} {
          continue
        }
        set weight 1.0
        set pin [$inst getName]/[[$iterm getMTerm] getName]
        if {[dict exists $weights $pin]} {
          set weight [dict get $weights $pin]
        }
        set x [expr {$x + $weight * [lindex $centre 0]}]
        set y [expr {$y + $weight * [lindex $centre 1]}]
        set votes [expr {$votes + $weight}]
      }
      if {$votes == 0.0} {
        lappend next $inst
        continue
      }
      set master [$inst getMaster]
      $inst setOrient R0
      $inst setLocation [expr {round($x / $votes - [$master getWidth] / 2.0)}] \
        [expr {round($y / $votes - [$master getHeight] / 2.0)}]
      $inst setPlacementStatus PLACED
    }
    if {[llength $next] == [llength $waiting]} {
      error "new cells without a placed neighbour: [lmap inst $next {$inst getName}]"
    }
    set waiting $next
  }
}

proc inst_centre {inst} {
  set box [$inst getBBox]
  return [list [expr {([$box xMin] + [$box xMax]) / 2.0}] [expr {([$box yMin] + [$box yMax]) / 2.0}]]
}

# Nets that carry the same signal through release buffers or pairs of
# inverters, first to last.
proc buffer_copies {net} {
  set copies {}
  set front [list $net 0]
  while {[llength $front] > 0} {
    set next {}
    foreach {current inverted} $front {
      foreach iterm [$current getITerms] {
        set inst [$iterm getInst]
        set master [[$inst getMaster] getName]
        if {[$iterm isOutputSignal] || [string match eco_* [$inst getName]]} {
          continue
        }
        if {[regexp {^(BUFx|HB[0-9])} $master]} {
          set flips 0
        } elseif {[regexp {^INVx} $master]} {
          set flips 1
        } else {
          continue
        }
        foreach output [$inst getITerms] {
          set copy [$output getNet]
          if {[$output isOutputSignal] && $copy ne "NULL" && ![$copy isSpecial]} {
            set parity [expr {$inverted ^ $flips}]
            if {!$parity} {
              lappend copies $copy
            }
            lappend next $copy $parity
          }
        }
      }
    }
    set front $next
  }
  return $copies
}

proc driver_distance {net point} {
  foreach iterm [$net getITerms] {
    if {[$iterm isOutputSignal]} {
      lassign [inst_centre [$iterm getInst]] x y
      return [expr {abs($x - [lindex $point 0]) + abs($y - [lindex $point 1])}]
    }
  }
  return inf
}

# Takes out the fillers within a window around the given cells.
proc clear_fill {cells window} {
  set block [ord::get_db_block]
  set reach [um $window]
  set boxes {}
  foreach inst $cells {
    set box [$inst getBBox]
    lappend boxes [list [expr {[$box xMin] - $reach}] [expr {[$box yMin] - $reach}] \
      [expr {[$box xMax] + $reach}] [expr {[$box yMax] + $reach}]]
  }
  set cleared 0
  foreach inst [$block getInsts] {
    if {![[$inst getMaster] isFiller]} {
      continue
    }
    set box [$inst getBBox]
    foreach window_box $boxes {
      lassign $window_box x0 y0 x1 y1
      if {[$box xMax] > $x0 && [$box xMin] < $x1 && [$box yMax] > $y0 && [$box yMin] < $y1} {
        odb::dbInst_destroy $inst
        incr cleared
        break
      }
    }
  }
  return $cleared
}

# Release cells are locked while the new ones are legalized, then set back.
# Fill is taken out only around the new cells, so that every other filler
# keeps its name and place. The window grows if the legalizer finds no room.
proc legalize_new {cells released} {
  set block [ord::get_db_block]
  set locked {}
  foreach inst [$block getInsts] {
    if {[dict exists $released [$inst getName]] && [$inst getPlacementStatus] eq "PLACED"} {
      $inst setPlacementStatus LOCKED
      lappend locked [$inst getName]
    }
  }
  set targets [dict create]
  foreach inst $cells {
    dict set targets [$inst getName] [$inst getLocation]
  }
  set window 2.0
  while {1} {
    puts "eco: [clear_fill $cells $window] fillers taken out within $window um"
    if {![catch {detailed_placement} message]} {
      break
    }
    if {$window > 40.0} {
      error $message
    }
    foreach inst $cells {
      $inst setLocation {*}[dict get $targets [$inst getName]]
    }
    set window [expr {$window * 2}]
  }
  # Fillers in the window are gone by now.
  foreach name $locked {
    set inst [$block findInst $name]
    if {$inst ne "NULL"} {
      $inst setPlacementStatus PLACED
    }
  }
}

# RELEASE STATE
set released [dict create]
foreach inst [$block getInsts] {
  dict set released [$inst getName] [place_state $inst]
}
set pins_before [dict create]
foreach net [$block getNets] {
  if {![$net isSpecial]} {
    dict set pins_before [$net getName] [pin_names $net]
  }
}

# PATCH
global_route -start_incremental
source $::env(ECO_PATCH)
foreach name {eco_added eco_removed eco_nets} {
  if {![info exists $name]} {
    error "the patch set no $name"
  }
}
set added {}
foreach name $eco_added {
  set inst [$block findInst $name]
  if {$inst eq "NULL" || [dict exists $released $name]} {
    error "added cell $name is missing or was there before"
  }
  lappend added $inst
}
foreach name $eco_removed {
  if {[$block findInst $name] ne "NULL" || ![dict exists $released $name]} {
    error "removed cell $name is still there or never was"
  }
}

# NEW CELLS
# Each new cell starts at the mean of the centres of its nets, one vote a net,
# so that a reset or scan enable with hundreds of loads does not pull it away
# from its cone. Cells that only reach other new cells wait for those.
place_at_centres $added

# A new input on a signal that release buffers or inverter pairs carry is
# taken from the copy whose driver lies nearest, never from the source, and
# the cells are placed again. The source is often a register that drives one
# short net to its first buffer, and every release path from it slows down
# when that net runs on to a new cell.
set tapped 0
foreach inst $added {
  set centre [inst_centre $inst]
  foreach iterm [$inst getITerms] {
    set net [$iterm getNet]
    if {$net eq "NULL" || [$net isSpecial] || [$iterm isOutputSignal]} {
      continue
    }
    set best $net
    set best_distance inf
    foreach copy [buffer_copies $net] {
      set distance [driver_distance $copy $centre]
      if {$distance < $best_distance} {
        set best $copy
        set best_distance $distance
      }
    }
    if {$best ne $net} {
      $iterm disconnect
      $iterm connect $best
      incr tapped
    }
  }
}
puts "eco: $tapped new inputs taken from a nearer buffered copy"
place_at_centres $added

# A pin whose own or whose net driver's setup slack on placement wires is
# under 25 ps counts one more time for every 2.5 ps below that. A late signal
# then crosses the new logic on short wires, a new load on a late release net
# sits close to it, and the early signals take the detours.
estimate_parasitics -placement
set weights [dict create]
foreach inst $added {
  foreach iterm [$inst getITerms] {
    set net [$iterm getNet]
    if {$net eq "NULL" || [$net isSpecial]} {
      continue
    }
    set pin [$inst getName]/[[$iterm getMTerm] getName]
    set slacks [list [get_property [get_pins $pin] slack_max]]
    foreach driver [$net getITerms] {
      if {[$driver isOutputSignal]} {
        lappend slacks [get_property [get_pins [[$driver getInst] getName]/[[$driver getMTerm] getName]] slack_max]
      }
    }
    set worst inf
    foreach slack $slacks {
      if {[string is double -strict $slack] && $slack < $worst} {
        set worst $slack
      }
    }
    if {$worst < 25.0} {
      dict set weights $pin [expr {1.0 + (25.0 - $worst) / 2.5}]
    }
  }
}
puts "eco: [dict size $weights] new pins on late paths"
place_at_centres $added $weights

# New cells that drive a late net take the SLVT cell of the next size before
# they are legalized, so that their wires follow the larger footprint.
set sized 0
foreach inst $added {
  foreach iterm [$inst getITerms] {
    if {![$iterm isOutputSignal]} {
      continue
    }
    set slack [get_property [get_pins [$inst getName]/[[$iterm getMTerm] getName]] slack_max]
    set larger [[ord::get_db] findMaster [regsub {x1_(ASAP7_75t)_(R|L|SL)$} [[$inst getMaster] getName] {x2_\1_SL}]]
    if {[string is double -strict $slack] && $slack < 25.0 && $larger ne "NULL" && $larger ne [$inst getMaster]} {
      $inst swapMaster $larger
      incr sized
    }
  }
}
puts "eco: $sized new cells on late nets sized up"

legalize_new $added $released

# WIRES OF CHANGED NETS
# A net loses its wire if the patch names it, if its pins changed, or if it
# reaches a new cell.
set changed [dict create]
foreach name $eco_nets {
  set net [$block findNet $name]
  if {$net ne "NULL"} {
    dict set changed $name $net
  }
}
foreach net [$block getNets] {
  set name [$net getName]
  if {[$net isSpecial] || [dict exists $changed $name]} {
    continue
  }
  if {![dict exists $pins_before $name] || [dict get $pins_before $name] ne [pin_names $net]} {
    dict set changed $name $net
  }
}
foreach inst $added {
  foreach iterm [$inst getITerms] {
    set net [$iterm getNet]
    if {$net ne "NULL" && ![$net isSpecial]} {
      dict set changed [$net getName] $net
    }
  }
}
dict for {name net} $changed {
  destroy_wire $net
}
global_route -end_incremental

# RELEASE CELLS IN PLACE
set moved {}
set resized {}
dict for {name state} $released {
  set inst [$block findInst $name]
  if {$inst eq "NULL"} {
    continue
  }
  set now [place_state $inst]
  if {[lindex $now 2] ne [lindex $state 2]} {
    lappend resized $name
  } elseif {$now ne $state} {
    lappend moved $name
  }
}
if {[llength $moved] + [llength $resized] > 0} {
  error "release cells moved or resized: [lrange [concat $moved $resized] 0 9]"
}

# DETAILED ROUTE
# On a routed block the router can stop with DRT-1231 on a pin of a net that
# the patch never touched. That net's wire is destroyed too and the route is
# run again.
set route_args [list -bottom_routing_layer M2 -top_routing_layer $top_layer -verbose 1 {*}[step_args DETAILED_ROUTE_ARGS]]
set attempts 0
while {[catch {detailed_route -output_drc $eco_dir/eco_route_drc.rpt {*}$route_args} message]} {
  incr attempts
  if {![string match *DRT-1231* $message] || $attempts > 3} {
    error $message
  }
  set blocked {}
  foreach {match pin} [regexp -all -inline {No access point for (\S+)} $message] {
    set pin [string trimright $pin .]
    set iterm [$block findITerm $pin]
    set net [expr {$iterm eq "NULL" ? [$block findNet $pin] : [$iterm getNet]}]
    if {$net ne "NULL"} {
      lappend blocked $net
    }
  }
  if {[llength $blocked] == 0} {
    error "DRT-1231 without a net that can be named: $message"
  }
  foreach net $blocked {
    dict set changed [$net getName] $net
    destroy_wire $net
  }
  puts "eco: DRT-1231, [llength $blocked] more nets routed again"
}

# ANTENNAS
set antenna_file $eco_dir/eco_antenna.rpt
set antennas [check_antennas -report_file $antenna_file]
if {$antennas > 0} {
  repair_antennas -ratio_margin 10
  detailed_route -output_drc $eco_dir/eco_route_drc.rpt {*}$route_args
  set antennas [check_antennas -report_file $antenna_file]
}

# TIMING REPAIR
# Run only once the routed timing of an earlier round has shown a miss. New
# cells on a failing path take the fastest threshold of their own size, which
# keeps their footprint and wires.
if {[info exists ::env(ECO_REPAIR_TIMING)] && $::env(ECO_REPAIR_TIMING) eq "1"} {
  extract_to $eco_dir/eco_repair.spef
  set failing {}
  foreach path [find_timing_paths -path_delay max -corner ss -group_path_count 200 -endpoint_path_count 20 -slack_max 0] {
    foreach point [$path points] {
      set inst_name [get_full_name [[$point pin] instance]]
      if {[string match eco_* $inst_name]} {
        lappend failing $inst_name
      }
    }
  }
  foreach name [lsort -unique $failing] {
    set inst [$block findInst $name]
    set fast [[ord::get_db] findMaster [regsub {_(R|L)$} [[$inst getMaster] getName] _SL]]
    if {$fast ne "NULL" && $fast ne [$inst getMaster]} {
      $inst swapMaster $fast
      incr sized
    }
  }
}

# FILL AND CHECKS
filler_placement {FILLER_ASAP7_75t_* FILLERxp5_ASAP7_75t_*}
global_connect
check_placement -verbose
set fill_changed 0
dict for {name state} $released {
  set inst [$block findInst $name]
  if {[string match FILLER* [lindex $state 2]] && ($inst eq "NULL" || [place_state $inst] ne $state)} {
    incr fill_changed
  }
}
set drc_file $eco_dir/eco_drc.rpt
drt::check_drc -output_file $drc_file
set file [open $drc_file]
set violations [regexp -all -line {^\s*violation type} [read $file]]
close $file

# HAND-OFF FILES
write_db $eco_dir/eco.odb.next
write_def $eco_dir/eco.def
write_verilog -remove_cells {FILLER* TAPCELL*} $eco_dir/eco.v

# REPORT
set report [open $eco_dir/eco.rpt w]
puts $report "== cells added [llength $eco_added], removed [llength $eco_removed], resized [llength $resized], moved [llength $moved], new cells sized $sized"
puts $report "== release fillers replaced $fill_changed"
puts $report "== nets rerouted [dict size $changed], router violations $violations, antenna violations $antennas"
foreach {title names} [list added $eco_added removed $eco_removed resized $resized rerouted [lsort [dict keys $changed]]] {
  foreach name $names {
    puts $report "$title $name"
  }
}
close $report
file rename -force $eco_dir/eco.odb.next $eco_dir/eco.odb
