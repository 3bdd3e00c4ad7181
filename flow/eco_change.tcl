source [file join [file dirname [info script]] common.tcl]
source $flow_dir/corners.tcl
load_corners 9_final
set eco_dir $::env(ECO_DIR)
set block [ord::get_db_block]
set tech [ord::get_db_tech]
set started [clock seconds]
file delete $eco_dir/eco.rpt $eco_dir/eco.odb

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
  return [list [[$inst getMaster] getName] [$inst getLocation] [$inst getOrient] [$inst getPlacementStatus]]
}

# The wire's own encoding, which holds every point, via and patch.
proc wire_state {net} {
  set wire [$net getWire]
  if {$wire eq "NULL"} {
    return {}
  }
  set state {}
  set count [$wire count]
  for {set index 0} {$index < $count} {incr index} {
    lappend state [$wire getOpcode $index] [$wire getData $index]
  }
  return $state
}

# Every metal and cut rectangle of a wire, vias spread into their boxes.
proc wire_boxes {net} {
  set wire [$net getWire]
  if {$wire eq "NULL"} {
    return {}
  }
  set boxes {}
  set shape [odb::dbShape]
  set shapes [odb::dbWireShapeItr]
  $shapes begin $wire
  while {[$shapes next $shape]} {
    if {[$shape isVia]} {
      lassign [$shape getViaXY] x y
      foreach box [[$shape getTechVia] getBoxes] {
        lappend boxes [list [[$box getTechLayer] getName] [expr {[$box xMin] + $x}] [expr {[$box yMin] + $y}] \
          [expr {[$box xMax] + $x}] [expr {[$box yMax] + $y}]]
      }
    } else {
      lappend boxes [list [[$shape getTechLayer] getName] [$shape xMin] [$shape yMin] [$shape xMax] [$shape yMax]]
    }
  }
  return [lsort -unique $boxes]
}

proc signal_nets {} {
  set nets {}
  foreach net [[ord::get_db_block] getNets] {
    if {![$net isSpecial]} {
      lappend nets $net
    }
  }
  return $nets
}

# Names in the database keep the netlist's escaped brackets.
proc find_object {kind name} {
  set block [ord::get_db_block]
  foreach candidate [list $name [string map {[ \\[ ] \\]} $name]] {
    set object [$block find$kind $candidate]
    if {$object ne "NULL"} {
      return $object
    }
  }
  return NULL
}

proc driver_count {net} {
  set count 0
  foreach iterm [$net getITerms] {
    if {[$iterm isOutputSignal]} {
      incr count
    }
  }
  foreach bterm [$net getBTerms] {
    if {[$bterm getIoType] eq "INPUT"} {
      incr count
    }
  }
  return $count
}

# RELEASE STATE
set released [dict create]
foreach inst [$block getInsts] {
  dict set released [$inst getName] [place_state $inst]
}
set pins_before [dict create]
set wires_before [dict create]
foreach net [signal_nets] {
  dict set pins_before [$net getName] [pin_names $net]
  dict set wires_before [$net getName] [wire_state $net]
}

# PATCH
source $::env(ECO_PATCH)
if {![info exists eco_connections]} {
  error "the patch sets no eco_connections"
}
set patched_nets [dict create]
foreach connection $eco_connections {
  if {[llength $connection] != 3} {
    error "patch entry '$connection' is not {instance pin net}"
  }
  lassign $connection inst_name pin_name net_name
  set inst [find_object Inst $inst_name]
  if {$inst eq "NULL"} {
    error "patch names instance $inst_name, which does not exist"
  }
  set iterm [$inst findITerm $pin_name]
  if {$iterm eq "NULL" || [[$iterm getMTerm] getSigType] in {POWER GROUND}} {
    error "patch names pin $pin_name of $inst_name, which has no such signal pin"
  }
  set net [find_object Net $net_name]
  if {$net eq "NULL"} {
    if {![string match eco_* $net_name]} {
      error "patch names net $net_name, which does not exist and is not a new eco_ net"
    }
    set net [odb::dbNet_create $block $net_name]
  } elseif {[$net isSpecial]} {
    error "patch connects $inst_name/$pin_name to supply net $net_name"
  }
  # Spares are dont_touch, which also bars new connections. The setting is
  # lifted for the edit and put back.
  set held_objects [list $inst $net]
  if {[$iterm getNet] ne "NULL"} {
    lappend held_objects [$iterm getNet]
  }
  set held_states [lmap object $held_objects {$object isDoNotTouch}]
  foreach object $held_objects {
    $object setDoNotTouch 0
  }
  if {[$iterm getNet] ne "NULL"} {
    $iterm disconnect
  }
  $iterm connect $net
  foreach object $held_objects state $held_states {
    $object setDoNotTouch $state
  }
  dict set patched_nets [$net getName] $net
}
dict for {name net} $patched_nets {
  if {[driver_count $net] > 1} {
    error "net $name has [driver_count $net] drivers after the patch"
  }
}

# CHANGED NETS
# A net is routed again if its pins changed: the patch's own nets and those
# that lost a pin to it, tie nets of the spares among them.
set changed [dict create]
foreach net [signal_nets] {
  set name [$net getName]
  if {![dict exists $pins_before $name] || [dict get $pins_before $name] ne [pin_names $net]} {
    dict set changed $name $net
  }
}
set changed [dict create {*}[lsort -stride 2 -index 0 $changed]]
set boxes_before [dict create]
dict for {name net} $changed {
  dict set boxes_before $name [wire_boxes $net]
  if {[llength [pin_names $net]] < 2 && [$net getWire] ne "NULL"} {
    odb::dbWire_destroy [$net getWire]
  }
}
set file [open $eco_dir/eco_nets.txt w]
puts $file [join [dict keys $changed] \n]
close $file
write_def $eco_dir/eco_patched.def

# ROUTE OF THE CHANGED NETS
# The router moves regular wires beside the ones it routes, whatever their
# type or dont_touch setting. The changed nets are therefore routed in a
# session of their own on the patched DEF, with every other net made special,
# and their wires are carried back here. They keep their release wires in
# that DEF, so the router only trims the branches to pins that left and adds
# the new ones.
set route_seconds $::env(ECO_ROUTE_SECONDS)
if {![string is integer -strict $route_seconds] || $route_seconds <= 0} {
  error "ECO_ROUTE_SECONDS must be a positive number of seconds"
}
file delete $eco_dir/eco_wires.tcl
set route_log $eco_dir/eco_route.log
if {[catch {exec timeout [expr {2 * $route_seconds}] {*}$::env(ECO_ROUTE_RUN) $flow_dir/eco_route.tcl > $route_log 2>@1}]} {
  error "the route of the changed nets failed or ran out of time, see $route_log"
}
set eco_wires [dict create]
source $eco_dir/eco_wires.tcl

set encoder [odb::dbWireEncoder]
dict for {name net} $changed {
  if {[$net getWire] ne "NULL"} {
    odb::dbWire_destroy [$net getWire]
  }
  if {![dict exists $eco_wires $name]} {
    if {[llength [pin_names $net]] > 1} {
      error "changed net $name came back without a wire"
    }
    continue
  }
  $encoder begin [odb::dbWire_create $net]
  set junctions [dict create]
  foreach step [dict get $eco_wires $name] {
    set arguments [lrange $step 1 end]
    switch [lindex $step 0] {
      path {
        lassign $arguments layer type
        $encoder newPath [$tech findLayer $layer] $type
      }
      junction {
        lassign $arguments junction layer type
        $encoder newPath [dict get $junctions $junction] $type
      }
      short {
        lassign $arguments junction layer type
        $encoder newPathShort [dict get $junctions $junction] [$tech findLayer $layer] $type
      }
      point {
        lassign $arguments junction x y
        dict set junctions $junction [$encoder addPoint $x $y]
      }
      point_ext {
        lassign $arguments junction x y extension
        dict set junctions $junction [$encoder addPoint $x $y $extension]
      }
      tech_via {
        lassign $arguments junction via_name
        set via [$tech findVia $via_name]
        dict set junctions $junction [$encoder addTechVia $via]
      }
      rect {
        $encoder addRect {*}$arguments
      }
    }
  }
  $encoder end
}

# CHECKS
set added 0
set removed 0
set resized 0
set moved 0
foreach inst [$block getInsts] {
  if {![dict exists $released [$inst getName]]} {
    incr added
  }
}
dict for {name state} $released {
  set inst [$block findInst $name]
  if {$inst eq "NULL"} {
    incr removed
    continue
  }
  set now [place_state $inst]
  if {[lindex $now 0] ne [lindex $state 0]} {
    incr resized
  } elseif {$now ne $state} {
    incr moved
  }
}
set other_wires_changed 0
foreach net [signal_nets] {
  set name [$net getName]
  if {![dict exists $changed $name] && [dict get $wires_before $name] ne [wire_state $net]} {
    incr other_wires_changed
  }
}

# No cell is added, so supply pins stay joined unless the patch broke one.
set open_supplies 0
foreach inst [$block getInsts] {
  foreach iterm [$inst getITerms] {
    if {[[$iterm getMTerm] getSigType] in {POWER GROUND} && [$iterm getNet] eq "NULL"} {
      incr open_supplies
    }
  }
}
if {$open_supplies > 0} {
  global_connect
}

set antennas [check_antennas -report_file $eco_dir/eco_antenna.rpt]
set drc_file $eco_dir/eco_drc.rpt
drt::check_drc -output_file $drc_file
set file [open $drc_file]
set drc_text [read $file]
close $file
set violations [regexp -all -line {^\s*violation type} $drc_text]
if {$violations == 0 && [string trim $drc_text] ne ""} {
  error "$drc_file lists no violation in a form known here"
}

# LAYERS
# A layer counts as used if a changed net has a rectangle on it, and as
# changed if one was added or taken away there. The second list, in the
# order of the stack, is what the sign-off configuration must leave out of
# its frozen layers.
set layers_used [dict create]
set layers_changed [dict create]
dict for {name net} $changed {
  set before [dict get $boxes_before $name]
  set after [wire_boxes $net]
  foreach box $after {
    dict set layers_used [lindex $box 0] 1
  }
  foreach box [concat $before $after] {
    if {($box in $before) != ($box in $after)} {
      dict set layers_changed [lindex $box 0] 1
    }
  }
}
set used_names {}
set changed_names {}
foreach layer [$tech getLayers] {
  set layer_name [$layer getName]
  if {[dict exists $layers_used $layer_name]} {
    lappend used_names $layer_name
  }
  if {[dict exists $layers_changed $layer_name]} {
    lappend changed_names $layer_name
  }
}

# REPORT
set report [open $eco_dir/eco.rpt w]
puts $report "== cells added $added, removed $removed, resized $resized, moved $moved"
puts $report "== nets rerouted [dict size $changed]: [join [dict keys $changed] " "]"
puts $report "== wires of other nets changed $other_wires_changed"
puts $report "== router violations $violations, antenna violations $antennas"
puts $report "== layers of the changed nets: $used_names"
puts $report "== layers with added or removed wire: $changed_names"
puts $report "== supply pins joined again $open_supplies"
puts $report "== run time [expr {[clock seconds] - $started}] s"
close $report

run_hook ECO_CHECK_TCL
set faults [expr {$added + $removed + $resized + $moved + $other_wires_changed + $violations + $antennas}]
if {$faults > 0} {
  write_def $eco_dir/eco_failed.def
  error "the ECO layout has $faults faults, see $eco_dir/eco.rpt"
}

# HAND-OFF FILES
write_db $eco_dir/eco.odb.next
write_def $eco_dir/eco.def
write_verilog -remove_cells {FILLER* TAPCELL*} $eco_dir/eco.v
file rename -force $eco_dir/eco.odb.next $eco_dir/eco.odb
