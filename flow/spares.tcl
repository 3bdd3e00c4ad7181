# SPARE CELL GROUPS
# Groups are made here, after the chains are stitched, so that no spare flop
# joins a chain. They are fixed before the placement with chains, which then
# spreads the function's cells around them.
set block [ord::get_db_block]
set site_w [[[lindex [$block getRows] 0] getSite] getWidth]
set row_h [[[lindex [$block getRows] 0] getSite] getHeight]

# GROUP CONTENTS
# Two rows of cells, west to east, each with the tie net that its inputs
# take, or that a tie cell drives. Flops have D, SI and SE on the tie-low.
# The loads are shared so that neither tie drives more than 11.
set spare_rows {
  {{flop0 SDFHx1 low} {inv0 INVx2 low} {nand2 NAND2x1 high} {nor2 NOR2x1 low} {aoi21 AOI21x1 high} {tielo TIELOx1 low}}
  {{flop1 SDFHx1 low} {inv1 INVx2 low} {oai21 OAI21x1 high} {xor2 XOR2x1 high} {buf BUFx2 high} {tiehi TIEHIx1 high}}
}
set spare_flavour R
set group_w 0
foreach row $spare_rows {
  set width 0
  foreach cell $row {
    incr width [[[ord::get_db] findMaster [lindex $cell 1]_ASAP7_75t_$spare_flavour] getWidth]
  }
  set group_w [expr {max($group_w, $width)}]
}

# PITCH
# Grid points stand 2R apart along a grid row, and the grid rows R apart,
# every other one shifted by R, so that each point of the core is within R
# (Manhattan) of one. R is 24 um, which leaves 4 um for moving a point into
# free rows under the 28 um to which row area is then covered. Cells are
# held to 30 um.
set grid_radius 24.0
set cover_radius 28.0
set search_radius 12.0
set density_bin 5.4
set density_weight 8.0

# FREE ROW AREA
# Row segments by their y, and the spans taken on each row by fixed cells,
# macros, blockages and placement regions. Rows already stop a halo short of
# every macro.
set row_spans [dict create]
foreach row [$block getRows] {
  set box [$row getBBox]
  dict lappend row_spans [$box yMin] [list [$box xMin] [$box xMax] [$row getOrient]]
}

set taken_spans [dict create]
set row_base [tcl::mathfunc::min {*}[dict keys $row_spans]]
proc take_box {x0 y0 x1 y1} {
  global taken_spans row_spans row_h row_base
  set first [expr {$row_base + max(0, ($y0 - $row_base) / $row_h - 1) * $row_h}]
  for {set y $first} {$y < $y1} {incr y $row_h} {
    if {$y + $row_h > $y0 && [dict exists $row_spans $y]} {
      dict lappend taken_spans $y [list $x0 $x1]
    }
  }
}

foreach inst [$block getInsts] {
  if {[[$inst getMaster] isBlock] || [$inst getPlacementStatus] in {FIXED FIRM LOCKED COVER}} {
    set box [$inst getBBox]
    take_box [$box xMin] [$box yMin] [$box xMax] [$box yMax]
  }
}
foreach blockage [$block getBlockages] {
  set box [$blockage getBBox]
  take_box [$box xMin] [$box yMin] [$box xMax] [$box yMax]
}
foreach region [$block getRegions] {
  foreach box [$region getBoundaries] {
    take_box [$box xMin] [$box yMin] [$box xMax] [$box yMax]
  }
}

# CELL DENSITY
# Cell area per bin from the first placement, so that a group goes where
# it pushes fewest cells aside.
set core [$block getCoreArea]
set bin [um $density_bin]
set cell_density [dict create]
foreach inst [$block getInsts] {
  if {[$inst getPlacementStatus] ne "PLACED" || [[$inst getMaster] isBlock]} {
    continue
  }
  lassign [$inst getLocation] x y
  set key [list [expr {($x - [$core xMin]) / $bin}] [expr {($y - [$core yMin]) / $bin}]]
  set area [expr {double([[$inst getMaster] getWidth]) * [[$inst getMaster] getHeight] / ($bin * $bin)}]
  dict set cell_density $key [expr {[dict exists $cell_density $key] ? [dict get $cell_density $key] + $area : $area}]
}

proc density_at {x y} {
  global cell_density core bin
  set key [list [expr {($x - [$core xMin]) / $bin}] [expr {($y - [$core yMin]) / $bin}]]
  return [expr {[dict exists $cell_density $key] ? [dict get $cell_density $key] : 0.0}]
}

proc span_free {y x0 x1} {
  global taken_spans
  if {![dict exists $taken_spans $y]} {
    return 1
  }
  foreach span [dict get $taken_spans $y] {
    if {[lindex $span 0] < $x1 && $x0 < [lindex $span 1]} {
      return 0
    }
  }
  return 1
}

# Best place for a group near a point: both rows free across the group's
# width, scored by the distance of its centre from the point and by the
# cell density there. Returns x, y and both row orientations, or nothing.
proc free_spot {tx ty radius} {
  global row_spans row_h group_w site_w density_weight
  set reach [um $radius]
  set step [expr {10 * $site_w}]
  set best {}
  set best_score 1e18
  dict for {y segments} $row_spans {
    if {abs($y + $row_h - $ty) > $reach || ![dict exists $row_spans [expr {$y + $row_h}]]} {
      continue
    }
    foreach lower $segments {
      lassign $lower a0 a1 lower_orient
      foreach upper [dict get $row_spans [expr {$y + $row_h}]] {
        lassign $upper b0 b1 upper_orient
        set low [expr {max($a0, $b0)}]
        set high [expr {min($a1, $b1) - $group_w}]
        set first [expr {max($low, $tx - $reach - $group_w / 2)}]
        set first [expr {$a0 + (($first - $a0 + $site_w - 1) / $site_w) * $site_w}]
        set last [expr {min($high, $tx + $reach - $group_w / 2)}]
        for {set x $first} {$x <= $last} {incr x $step} {
          if {![span_free $y $x [expr {$x + $group_w}]] || ![span_free [expr {$y + $row_h}] $x [expr {$x + $group_w}]]} {
            continue
          }
          set cx [expr {$x + $group_w / 2}]
          set cy [expr {$y + $row_h}]
          set score [expr {abs($cx - $tx) + abs($cy - $ty) + [um $density_weight] * [density_at $cx $cy]}]
          if {$score < $best_score} {
            set best_score $score
            set best [list $x $y $lower_orient $upper_orient]
          }
        }
      }
    }
  }
  return $best
}

# GROUPS
# Spare flops wait on the clock port's net until the tree is built, so that
# every register is clocked in the placed layout.
set clock_net [[$block findBTerm $::env(CLOCK_PORT)] getNet]
set spare_groups {}
proc make_group {spot} {
  global block spare_rows spare_flavour spare_groups row_h group_w clock_net
  lassign $spot x0 y0 lower_orient upper_orient
  set index [llength $spare_groups]
  set prefix spare_g$index
  set ties [dict create]
  foreach level {high low} {
    dict set ties $level [odb::dbNet_create $block ${prefix}_tie$level]
  }
  set y $y0
  foreach row $spare_rows orient [list $lower_orient $upper_orient] {
    set x $x0
    foreach cell $row {
      lassign $cell suffix cell_name level
      set master [[ord::get_db] findMaster ${cell_name}_ASAP7_75t_$spare_flavour]
      set inst [odb::dbInst_create $block $master ${prefix}_$suffix]
      foreach mterm [$master getMTerms] {
        set pin [$inst findITerm [$mterm getName]]
        if {[$mterm getName] eq "CLK"} {
          $pin connect $clock_net
        } elseif {[$mterm getSigType] ni {POWER GROUND} && ([$mterm getIoType] eq "INPUT" || [regexp {^tie} $suffix])} {
          $pin connect [dict get $ties $level]
        }
      }
      $inst setOrient $orient
      $inst setLocation $x $y
      $inst setPlacementStatus FIRM
      $inst setDoNotTouch 1
      incr x [$master getWidth]
    }
    incr y $row_h
  }
  # A net under dont_touch takes no new pin, so the ties are held last.
  dict for {level net} $ties {
    $net setDoNotTouch 1
  }
  take_box $x0 $y0 [expr {$x0 + $group_w}] [expr {$y0 + 2 * $row_h}]
  lappend spare_groups [list [expr {$x0 + $group_w / 2}] [expr {$y0 + $row_h}]]
}

# GRID
set radius [um $grid_radius]
set grid_row 0
for {set y [$core yMin]} {$y < [$core yMax] + $radius} {incr y $radius} {
  for {set x [expr {[$core xMin] + ($grid_row % 2) * $radius}]} {$x < [$core xMax] + $radius} {incr x [expr {2 * $radius}]} {
    set spot [free_spot $x $y $search_radius]
    if {$spot ne ""} {
      make_group $spot
    }
  }
  incr grid_row
}
set grid_groups [llength $spare_groups]

# HOLES
# Row area sampled every fourth row and every 1.08 um along it. Each sample
# left beyond the cover radius gets a group aimed at the middle of the
# uncovered row_samples near it.
proc nearest_group {x y} {
  global spare_groups
  set best 1e18
  foreach group $spare_groups {
    set best [expr {min($best, abs([lindex $group 0] - $x) + abs([lindex $group 1] - $y))}]
  }
  return $best
}

set row_samples {}
set row_index 0
foreach y [lsort -integer [dict keys $row_spans]] {
  if {[incr row_index] % 4 == 1} {
    foreach segment [dict get $row_spans $y] {
      for {set x [expr {[lindex $segment 0] + [um 0.54]}]} {$x < [lindex $segment 1]} {incr x [um 1.08]} {
        lappend row_samples [list $x [expr {$y + $row_h / 2}]]
      }
    }
  }
}

set reach [um $cover_radius]
set uncovered {}
foreach sample $row_samples {
  if {[nearest_group {*}$sample] > $reach} {
    lappend uncovered $sample
  }
}
set uncovered [lsort -integer -index 0 $uncovered]
while {[llength $uncovered] > 0} {
  lassign [lindex $uncovered 0] px py
  set sum_x 0
  set sum_y 0
  set count 0
  foreach sample $uncovered {
    lassign $sample x y
    if {abs($x - $px) + abs($y - $py) <= $reach} {
      incr sum_x $x
      incr sum_y $y
      incr count
    }
  }
  set spot [free_spot [expr {$sum_x / $count}] [expr {$sum_y / $count}] $search_radius]
  if {$spot eq "" || abs([lindex $spot 0] + $group_w / 2 - $px) + abs([lindex $spot 1] + $row_h - $py) > $reach} {
    set spot [free_spot $px $py $cover_radius]
  }
  if {$spot eq ""} {
    error [format "spares: no free rows within %.1f um of (%.2f, %.2f)" $cover_radius [dbu $px] [dbu $py]]
  }
  make_group $spot
  lassign [lindex $spare_groups end] gx gy
  set left {}
  foreach sample $uncovered {
    if {abs([lindex $sample 0] - $gx) + abs([lindex $sample 1] - $gy) > $reach} {
      lappend left $sample
    }
  }
  set uncovered $left
}

# REPORT
set worst 0
foreach sample $row_samples {
  set worst [expr {max($worst, [nearest_group {*}$sample])}]
}
set spare_cells [expr {[llength $spare_groups] * [llength [concat {*}$spare_rows]]}]
puts [format "spares: %d groups, %d on the grid and %d for holes, %d cells, grid pitch %.1f um, row area within %.1f um" \
  [llength $spare_groups] $grid_groups [expr {[llength $spare_groups] - $grid_groups}] $spare_cells [expr {2 * $grid_radius}] [dbu $worst]]
