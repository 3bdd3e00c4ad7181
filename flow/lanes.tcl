# LANE TEMPLATE
# West to east, one lane is: context column, engine 0, engine 1, record column.
# An engine is a pair of banks whose pin edges face each other across a channel.
set bank_w 16.72
set bank_h 84.0
set record_w 8.36
set record_h 42.0
set engine_channel 12.0
set record_channel 6.0
set context_column 16.0
set macro_halo 1.08
set mouth_depth 4.32

# Neighbouring engines and the two record memories stand a halo apart. Abutted,
# their M4 supply bars and obstructions break the router's spacing rules.
set macro_gap $macro_halo

set lane_fixed_w [expr {$context_column + 2 * (2 * $bank_w + $engine_channel) + $macro_gap + $record_channel + $record_w}]

# Groups names by the shortest common path that gives groups of the given
# size, so that wrappers around the memories and generate scopes do not
# matter.
proc group_by_path {names size} {
  for {set strip 1} {$strip < 8} {incr strip} {
    set groups [dict create]
    foreach name $names {
      set parts [split [string map {\\ "" / .} $name] "."]
      dict lappend groups [join [lrange $parts 0 end-$strip] "."] $name
    }
    set sizes [lsort -unique [lmap {key members} $groups {llength $members}]]
    if {$sizes eq [list $size]} {
      return $groups
    }
  }
  error "no common path groups [llength $names] instances by $size"
}

proc inside_path {inst path} {
  set name [string map {\\ "" / .} [$inst getName]]
  return [expr {[string first "$path." $name] == 0}]
}

# Returns lanes west to east, each a dict of context, engines (west to east),
# each engine a dict of banks and record.
proc find_lanes {} {
  global bank_master record_master context_master
  set banks [instances_of $bank_master]
  set records [instances_of $record_master]
  set contexts [instances_of $context_master]
  set block [ord::get_db_block]
  set engines [group_by_path [lmap bank $banks {$bank getName}] 2]
  set lane_groups [group_by_path [dict keys $engines] 2]
  set lanes {}
  foreach lane_path [lsort -dictionary [dict keys $lane_groups]] {
    set lane [dict create path $lane_path engines {}]
    foreach context $contexts {
      if {[inside_path $context $lane_path]} {
        dict set lane context $context
      }
    }
    foreach engine_path [lsort -dictionary [dict get $lane_groups $lane_path]] {
      set bank_insts [lmap name [lsort -dictionary [dict get $engines $engine_path]] {$block findInst $name}]
      set engine [dict create path $engine_path banks $bank_insts]
      foreach record $records {
        if {[inside_path $record $engine_path]} {
          dict set engine record $record
        }
      }
      if {![dict exists $engine record]} {
        error "engine $engine_path has no record memory"
      }
      dict lappend lane engines $engine
    }
    if {![dict exists $lane context] || [llength [dict get $lane engines]] != 2} {
      error "lane $lane_path is not one context memory and two engines"
    }
    lappend lanes $lane
  }
  return $lanes
}

# True if an end of the macro's M4 supply bars, 0.048 um inside its edges,
# falls within an M5 strap, where pdngen finds no room for a via. The strap
# offset is to the centre line of the first strap.
proc cuts_a_strap {x width} {
  global m5_width m5_spacing m5_pitch m5_offset
  set origin [expr {[dbu [[[ord::get_db_block] getCoreArea] xMin]] + $m5_offset - $m5_width / 2.0}]
  foreach end [list [expr {$x + 0.048}] [expr {$x + $width - 0.048}]] {
    set phase [expr {fmod($end - $origin, $m5_pitch)}]
    if {$phase < 0} {
      set phase [expr {$phase + $m5_pitch}]
    }
    foreach start [list 0.0 [expr {$m5_width + $m5_spacing}]] {
      if {$phase > $start - 0.01 && $phase < $start + $m5_width + 0.01} {
        return 1
      }
    }
  }
  return 0
}

proc put_macro {inst x y orientation} {
  set x [snap_up $x 0.108]
  set width [dbu [[$inst getMaster] getWidth]]
  while {[cuts_a_strap $x $width]} {
    set x [expr {$x + 0.108}]
  }
  set y [snap_down $y 0.048]
  place_macro -macro_name [$inst getName] -location [list $x $y] -orientation $orientation -exact
  $inst setPlacementStatus FIRM
  return $x
}

# Places one lane from x_west with its macro row against y_edge. With side
# north the row hangs below the edge and the channel mouths open south.
proc place_lane {lane x_west width y_edge side} {
  global bank_w bank_h record_w record_h engine_channel record_channel macro_halo macro_gap
  global lane_fixed_w mouths
  # Each macro snaps up to the 0.108 um grid, so the context column gives up
  # half a micron for the five snaps of a lane.
  set context_w [expr {$width - $lane_fixed_w + $::context_column - 0.54}]
  if {$side eq "north"} {
    set row_y [expr {$y_edge - $bank_h}]
    set mouth_y0 [expr {$row_y - $::mouth_depth}]
  } else {
    set row_y $y_edge
    set mouth_y0 [expr {$row_y + $bank_h}]
  }

  # context memory at the mouth end, pins east towards the normalizer
  set context [dict get $lane context]
  set context_h [dbu [[$context getMaster] getHeight]]
  set context_y [expr {$side eq "north" ? $row_y : $row_y + $bank_h - $context_h}]
  put_macro $context [expr {$x_west + $macro_halo}] $context_y MY

  # engines, banks mirrored about their channel
  set x [expr {$x_west + $context_w}]
  foreach engine [dict get $lane engines] {
    lassign [dict get $engine banks] west_bank east_bank
    set channel_x [expr {[put_macro $west_bank $x $row_y MY] + $bank_w}]
    set east_x [put_macro $east_bank [expr {$channel_x + $engine_channel}] $row_y R0]
    lappend mouths [list $channel_x $mouth_y0 $east_x [expr {$mouth_y0 + $::mouth_depth}]]
    set x [expr {$east_x + $bank_w + $macro_gap}]
  }

  # record column, pins west across its own channel
  # The gap between the two records comes out of the logic side of the row.
  set x [expr {$x - $macro_gap + $record_channel}]
  set record_y [expr {$side eq "north" ? $row_y - $macro_gap : $row_y}]
  foreach engine [dict get $lane engines] {
    put_macro [dict get $engine record] $x $record_y R0
    set record_y [expr {$record_y + $record_h + $macro_gap}]
  }
}

proc add_mouth_blockages {} {
  global mouths
  foreach box $mouths {
    create_blockage -region $box -soft
  }
}

proc cut_rows {} {
  global platform_dir macro_halo
  tapcell -distance 25 -tapcell_master TAPCELL_ASAP7_75t_R -endcap_master TAPCELL_ASAP7_75t_R \
    -halo_width_x $macro_halo -halo_width_y $macro_halo
}

# PINS
# Places every signal pin where the pin order file puts it, with its layer,
# and fails on a port that the file lacks or a pin that the netlist lacks.
# Pins keep the size that the pin placer gave them in the routed layouts of
# releases 1.0 and 1.1, with the long side across the edge.
proc place_pins_from_order {path} {
  set sizes [dict create M4 {0.084 0.024} M5 {0.024 0.084}]
  set block [ord::get_db_block]
  set listed [dict create]
  set file [open $path]
  foreach line [split [read $file] "\n"] {
    if {[string trim $line] eq "" || [string index $line 0] eq "#"} {
      continue
    }
    lassign $line edge order name direction layer x y
    if {![dict exists $sizes $layer]} {
      error "pin $name on $layer, which has no pin size"
    }
    if {[$block findBTerm $name] eq "NULL"} {
      error "pin $name of $path is not a port of [$block getName]"
    }
    dict set listed $name [list $layer $x $y]
  }
  close $file

  set missing {}
  foreach bterm [$block getBTerms] {
    if {[[$bterm getNet] getSigType] ni {POWER GROUND} && ![dict exists $listed [$bterm getName]]} {
      lappend missing [$bterm getName]
    }
  }
  if {[llength $missing] > 0} {
    error "ports missing from $path: [lrange $missing 0 20]"
  }

  dict for {name place} $listed {
    lassign $place layer x y
    place_pin -pin_name $name -layer $layer -location [list $x $y] -pin_size [dict get $sizes $layer] -placed_status
  }
  puts "pins: [dict size $listed] pins placed from $path"
}

# Each rule is a port pattern, an edge and the stretch of it in microns.
proc place_pins_by_rules {rules} {
  set block [ord::get_db_block]
  set unmatched {}
  set groups [dict create]
  foreach bterm [$block getBTerms] {
    set net [$bterm getNet]
    if {[$net getSigType] in {POWER GROUND}} {
      continue
    }
    set name [$bterm getName]
    set matched 0
    foreach rule $rules {
      lassign $rule pattern edge begin end
      if {[regexp $pattern $name]} {
        dict lappend groups [list $edge $begin $end] $name
        set matched 1
        break
      }
    }
    if {!$matched} {
      lappend unmatched $name
    }
  }
  if {[llength $unmatched] > 0} {
    error "ports without a pin rule: [lrange $unmatched 0 20]"
  }
  dict for {region names} $groups {
    lassign $region edge begin end
    set_io_pin_constraint -pin_names $names -region [format "%s:%.3f-%.3f" $edge $begin $end]
  }
  place_pins -hor_layers M4 -ver_layers M5 -corner_avoidance 2 -min_distance 2 -min_distance_in_tracks
}

# PORT ANCHORS
# Registers of a port path are held beside their pins through global
# placement, so that the timer pulls the logic between them there too. Each
# group is a pattern of instance names and one of the ports whose pins it
# serves.
proc pin_centre {pattern} {
  set x 0
  set y 0
  set count 0
  foreach bterm [[ord::get_db_block] getBTerms] {
    if {![regexp $pattern [$bterm getName]]} {
      continue
    }
    set box [[lindex [$bterm getBPins] 0] getBBox]
    incr x [expr {([$box xMin] + [$box xMax]) / 2}]
    incr y [expr {([$box yMin] + [$box yMax]) / 2}]
    incr count
  }
  if {$count == 0} {
    error "no port matches $pattern"
  }
  return [list [expr {$x / $count}] [expr {$y / $count}]]
}

# Registers go in two columns on every other row, from the core edge nearest
# the pins inwards, centred on the pins along that edge. Two columns fit the
# always-on channel beside the partition.
proc anchor_group {cells pattern} {
  set block [ord::get_db_block]
  set core [$block getCoreArea]
  set flops {}
  foreach inst [$block getInsts] {
    if {[regexp $cells [string map {\\ ""} [$inst getName]]] && [[$inst getMaster] isSequential]} {
      lappend flops $inst
    }
  }
  if {[llength $flops] == 0} {
    error "no registers match $cells"
  }
  lassign [pin_centre $pattern] pin_x pin_y
  set site [[lindex [$block getRows] 0] getSite]
  set step_y [expr {2 * [$site getHeight]}]
  set step_x [expr {2 * [tcl::mathfunc::max {*}[lmap flop $flops {[$flop getMaster] getWidth}]]}]
  set per_column [expr {([llength $flops] + 1) / 2}]
  set west [expr {abs($pin_x - [$core xMin]) < abs($pin_x - [$core xMax])}]
  set y0 [expr {$pin_y - $per_column * $step_y / 2}]
  set y0 [expr {max([$core yMin], min($y0, [$core yMax] - $per_column * $step_y))}]
  set index 0
  foreach flop [lsort -command compare_inst_names $flops] {
    set column [expr {$index / $per_column}]
    set y [expr {$y0 + ($index % $per_column) * $step_y}]
    if {$west} {
      set x [expr {[$core xMin] + $column * $step_x}]
    } else {
      set x [expr {[$core xMax] - ($column + 1) * $step_x}]
    }
    $flop setLocation $x $y
    $flop setPlacementStatus FIRM
    incr index
  }
  puts [format "anchor: %d registers of %s at (%.1f, %.1f)" [llength $flops] $cells [dbu $pin_x] [dbu $pin_y]]
  return $flops
}

proc anchor_port_registers {groups} {
  set anchored {}
  foreach {cells pattern} $groups {
    lappend anchored {*}[anchor_group $cells $pattern]
  }
  return $anchored
}

# CLAMPS
# Every clamp stands beside the partition pin that it clamps, because the net
# between them may carry no buffer. It goes two rows out from the edge of the
# partition that the pin lies on.
proc anchor_clamps {} {
  set block [ord::get_db_block]
  set partition [$block findInst $::env(PARTITION_INSTANCE)]
  set edge [$partition getBBox]
  set step [expr {2 * [[[lindex [$block getRows] 0] getSite] getHeight]}]
  set anchored {}
  foreach iterm [$partition getITerms] {
    set net [$iterm getNet]
    if {![$iterm isOutputSignal] || $net eq "NULL"} {
      continue
    }
    set box [$iterm getBBox]
    set x [expr {([$box xMin] + [$box xMax]) / 2}]
    set y [expr {([$box yMin] + [$box yMax]) / 2}]
    set gaps [list [expr {$y - [$edge yMin]}] [expr {[$edge yMax] - $y}] [expr {$x - [$edge xMin]}] [expr {[$edge xMax] - $x}]]
    switch [lsearch -exact $gaps [tcl::mathfunc::min {*}$gaps]] {
      0 {set y [expr {[$edge yMin] - $step}]}
      1 {set y [expr {[$edge yMax] + $step}]}
      2 {set x [expr {[$edge xMin] - $step}]}
      3 {set x [expr {[$edge xMax] + $step}]}
    }
    foreach load [$net getITerms] {
      if {$load ne $iterm} {
        [$load getInst] setLocation $x $y
        [$load getInst] setPlacementStatus FIRM
        lappend anchored [$load getInst]
      }
    }
  }
  puts "anchor: [llength $anchored] clamps at their partition pins"
  return $anchored
}
