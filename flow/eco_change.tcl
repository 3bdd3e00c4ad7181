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
set waiting $added
while {[llength $waiting] > 0} {
  set next {}
  foreach inst $waiting {
    set points {}
    foreach iterm [$inst getITerms] {
      set net [$iterm getNet]
      if {$net ne "NULL" && ![$net isSpecial]} {
        set centre [net_centre $net $inst]
        if {$centre ne {}} {
          lappend points $centre
        }
      }
    }
    if {[llength $points] == 0} {
      lappend next $inst
      continue
    }
    set x 0.0
    set y 0.0
    foreach point $points {
      set x [expr {$x + [lindex $point 0]}]
      set y [expr {$y + [lindex $point 1]}]
    }
    set master [$inst getMaster]
    set x [expr {round($x / [llength $points] - [$master getWidth] / 2.0)}]
    set y [expr {round($y / [llength $points] - [$master getHeight] / 2.0)}]
    $inst setOrient R0
    $inst setLocation $x $y
    $inst setPlacementStatus PLACED
  }
  if {[llength $next] == [llength $waiting]} {
    error "new cells without a placed neighbour: [lmap inst $next {$inst getName}]"
  }
  set waiting $next
}

# Release cells are locked while the new ones are legalized, then set back.
set locked [dict create]
foreach inst [$block getInsts] {
  if {[dict exists $released [$inst getName]] && [$inst getPlacementStatus] eq "PLACED"} {
    $inst setPlacementStatus LOCKED
    dict set locked [$inst getName] 1
  }
}

# Fill is taken out only around the new cells, so that every other filler
# keeps its name and place. The window grows if the legalizer finds no room.
set fill_window 2.0
set targets [dict create]
foreach inst $added {
  dict set targets [$inst getName] [$inst getLocation]
}
while {1} {
  puts "eco: [clear_fill $added $fill_window] fillers taken out within $fill_window um"
  if {![catch {detailed_placement} message]} {
    break
  }
  if {$fill_window > 40.0} {
    error $message
  }
  foreach inst $added {
    $inst setLocation {*}[dict get $targets [$inst getName]]
  }
  set fill_window [expr {$fill_window * 2}]
}
foreach inst [$block getInsts] {
  if {[dict exists $locked [$inst getName]]} {
    $inst setPlacementStatus PLACED
  }
}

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
if {[llength $moved] > 0} {
  error "release cells moved: [lrange $moved 0 9]"
}

# WIRES OF CHANGED NETS
# A net loses its wire if the patch names it, if its pins changed, or if it
# reaches a new or resized cell.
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
foreach inst [concat $added [lmap name $resized {$block findInst $name}]] {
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
puts $report "== cells added [llength $eco_added], removed [llength $eco_removed], resized [llength $resized], moved [llength $moved]"
puts $report "== release fillers replaced $fill_changed"
puts $report "== nets rerouted [dict size $changed], router violations $violations, antenna violations $antennas"
foreach {title names} [list added $eco_added removed $eco_removed resized $resized rerouted [lsort [dict keys $changed]]] {
  foreach name $names {
    puts $report "$title $name"
  }
}
close $report
file rename -force $eco_dir/eco.odb.next $eco_dir/eco.odb
