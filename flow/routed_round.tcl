# ROUTED ROUNDS
# Cells that are not touched stay locked while the new and resized ones are
# legalized, so the wires of every other net stay valid. A net whose cells
# were added, moved or resized loses its wire and is routed again, as does
# every net that the caller names.

proc round_begin {} {
  set block [ord::get_db_block]
  remove_fillers
  set placed [dict create]
  foreach inst [$block getInsts] {
    dict set placed [$inst getName] [list [$inst getLocation] [[$inst getMaster] getName]]
    if {[$inst getPlacementStatus] eq "PLACED"} {
      $inst setPlacementStatus LOCKED
    }
  }
  global_route -start_incremental -allow_congestion
  return $placed
}

proc round_end {placed net_names drc_file top_layer} {
  set block [ord::get_db_block]
  foreach inst [$block getInsts] {
    set name [$inst getName]
    if {![dict exists $placed $name] || [lindex [dict get $placed $name] 1] ne [[$inst getMaster] getName]} {
      $inst setPlacementStatus PLACED
    }
  }
  detailed_placement

  set changed {}
  foreach name $net_names {
    set net [$block findNet $name]
    if {$net ne "NULL"} {
      lappend changed $net
    }
  }
  foreach inst [$block getInsts] {
    set name [$inst getName]
    if {[$inst getPlacementStatus] eq "LOCKED"} {
      $inst setPlacementStatus PLACED
      continue
    }
    if {[dict exists $placed $name] && [dict get $placed $name] eq [list [$inst getLocation] [[$inst getMaster] getName]]} {
      continue
    }
    foreach iterm [$inst getITerms] {
      set net [$iterm getNet]
      if {$net ne "NULL" && ![$net isSpecial]} {
        lappend changed $net
      }
    }
  }
  set changed [lsort -unique $changed]
  foreach net $changed {
    if {[$net getWire] ne "NULL"} {
      odb::dbWire_destroy [$net getWire]
    }
  }
  global_route -end_incremental -allow_congestion
  detailed_route -output_drc $drc_file -bottom_routing_layer M2 -top_routing_layer $top_layer \
    -verbose 1 {*}[step_args DETAILED_ROUTE_ARGS]
  return [llength $changed]
}
