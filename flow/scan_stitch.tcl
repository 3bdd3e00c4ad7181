# SCAN CHAINS BY PLACEMENT
# Flops are dealt into vertical strips of equal count, one chain each. A chain
# climbs the west half of its strip and comes back down the east half, so
# that both of its ends sit near the scan pins on the south edge.
set block [ord::get_db_block]
set chains $::env(SCAN_CHAINS)
set band_height 5.4
set group_size 24

proc flop_x {inst} { return [lindex [$inst getLocation] 0] }
proc flop_y {inst} { return [lindex [$inst getLocation] 1] }

proc serpentine {flops direction} {
  global band_height
  set band_dbu [um $band_height]
  set keyed {}
  foreach flop $flops {
    set band [expr {[flop_y $flop] / $band_dbu}]
    set x [flop_x $flop]
    set along [expr {$band % 2 == 0 ? $x : -$x}]
    lappend keyed [list $band $along $flop]
  }
  set order [lsort -integer -index 1 $keyed]
  set order [lsort -integer -index 0 $order]
  if {$direction eq "down"} {
    set order [lreverse $order]
  }
  return [lmap item $order {lindex $item 2}]
}

# Flops whose D input sees an input port through logic alone, which takes in
# the first stage of every synchronizer. A chain that ended on one would add
# a path from an asynchronous input to a scan output.
proc drives_from_port {net ports depth} {
  if {$net eq "NULL" || $depth == 0} {
    return 0
  }
  foreach bterm [$net getBTerms] {
    if {[$bterm getName] in $ports} {
      return 1
    }
  }
  foreach iterm [$net getITerms] {
    if {![$iterm isOutputSignal]} {
      continue
    }
    set inst [$iterm getInst]
    if {[regexp {^(SDF|DFF|DHL|DLL|ICG|ASYNC)} [[$inst getMaster] getName]]} {
      continue
    }
    foreach input [$inst getITerms] {
      if {[$input isInputSignal] && [drives_from_port [$input getNet] $ports [expr {$depth - 1}]]} {
        return 1
      }
    }
  }
  return 0
}

set input_ports {}
foreach bterm [$block getBTerms] {
  if {[$bterm getIoType] eq "INPUT" && [$bterm getName] ne $::env(CLOCK_PORT)} {
    lappend input_ports [$bterm getName]
  }
}
set flops {}
set first_stages {}
foreach inst [$block getInsts] {
  if {[regexp {^SDF[HL]x} [[$inst getMaster] getName]]} {
    lappend flops $inst
    if {[drives_from_port [[$inst findITerm D] getNet] $input_ports 4]} {
      lappend first_stages $inst
    }
  }
}
set chain_count [llength $chains]
if {[llength $flops] < 2 * $chain_count} {
  error "[llength $flops] scan flops for $chain_count chains"
}

# Deal the flops west to east into strips.
set by_x [lsort -command {apply {{a b} {expr {[flop_x $a] - [flop_x $b]}}}} $flops]
set per_chain [expr {double([llength $by_x]) / $chain_count}]
set strip_lists {}
for {set k 0} {$k < $chain_count} {incr k} {
  set first [expr {int(round($k * $per_chain))}]
  set last [expr {int(round(($k + 1) * $per_chain)) - 1}]
  lappend strip_lists [lrange $by_x $first $last]
}

# Chain lengths in one domain may differ by one flop at most, and a chain
# sets the shift time of every pattern, so none may exceed the limit.
set chain_limit 900
set lengths [lmap strip $strip_lists {llength $strip}]
set longest [tcl::mathfunc::max {*}$lengths]
set shortest [tcl::mathfunc::min {*}$lengths]
if {$longest - $shortest > 1 || $longest > $chain_limit} {
  error "[llength $flops] scan flops give chains of $shortest to $longest flops, limit $chain_limit"
}

proc port_net {name} {
  set block [ord::get_db_block]
  set bterm [$block findBTerm $name]
  if {$bterm eq "NULL"} {
    error "no port $name"
  }
  set net [$bterm getNet]
  if {$net eq "NULL"} {
    set net [odb::dbNet_create $block "${name}_net"]
    $bterm connect $net
  }
  return [list $bterm $net]
}

# Synthesis ties the unstitched scan outputs low through a buffer each. Once
# the port has left such a net, its drivers back to the tie cell are dead.
proc remove_dead {net} {
  if {[llength [$net getBTerms]] > 0} {
    return
  }
  set inputs {}
  foreach iterm [$net getITerms] {
    if {[$iterm isInputSignal]} {
      return
    }
  }
  foreach iterm [$net getITerms] {
    set driver [$iterm getInst]
    if {![regexp {^(BUF|INV|HB|TIE)} [[$driver getMaster] getName]]} {
      return
    }
  }
  foreach iterm [$net getITerms] {
    set driver [$iterm getInst]
    foreach pin [$driver getITerms] {
      if {[$pin isInputSignal] && [$pin getNet] ne "NULL"} {
        lappend inputs [$pin getNet]
      }
    }
    incr ::dead_cells
    odb::dbInst_destroy $driver
  }
  odb::dbNet_destroy $net
  foreach input [lsort -unique $inputs] {
    remove_dead $input
  }
}
set dead_cells 0

proc place_at_centroid {inst loads} {
  set x 0
  set y 0
  foreach load $loads {
    lassign [[$load getInst] getLocation] load_x load_y
    incr x $load_x
    incr y $load_y
  }
  set count [llength $loads]
  $inst setLocation [expr {$x / $count}] [expr {$y / $count}]
  $inst setPlacementStatus PLACED
}

set scan_enable [$block findNet $::env(SCAN_ENABLE)]
set group_buffer [[ord::get_db] findMaster BUFx4_ASAP7_75t_R]
set chain_buffer [[ord::get_db] findMaster BUFx8_ASAP7_75t_R]
set report {}

foreach chain $chains strip $strip_lists {
  # order
  set by_x [lsort -command {apply {{a b} {expr {[flop_x $a] - [flop_x $b]}}}} $strip]
  set half [expr {[llength $by_x] / 2}]
  set order [concat [serpentine [lrange $by_x 0 [expr {$half - 1}]] up] \
                    [serpentine [lrange $by_x $half end] down]]
  set tail [expr {[llength $order] - 1}]
  while {[lindex $order $tail] in $first_stages && $tail > 0} {
    set order [lreplace $order $tail-1 $tail [lindex $order $tail] [lindex $order $tail-1]]
    incr tail -1
  }

  # stitch
  lassign [port_net scan_in\[$chain\]] in_term in_net
  set previous $in_net
  foreach flop $order {
    set si [$flop findITerm SI]
    $si disconnect
    $si connect $previous
    set previous [[$flop findITerm QN] getNet]
    if {$previous eq "NULL"} {
      set previous [odb::dbNet_create $block "[$flop getName]_scan_qn"]
      [$flop findITerm QN] connect $previous
    }
  }
  lassign [port_net scan_out\[$chain\]] out_term old_net
  $out_term disconnect
  $out_term connect $previous
  remove_dead $old_net

  # scan enable tree: one buffer for each run of flops, one for the chain
  set chain_inst [odb::dbInst_create $block $chain_buffer "scan_enable_chain${chain}_buffer"]
  set chain_net [odb::dbNet_create $block "scan_enable_chain${chain}"]
  [$chain_inst findITerm A] connect $scan_enable
  [$chain_inst findITerm Y] connect $chain_net
  set group_inputs {}
  for {set first 0} {$first < [llength $order]} {incr first $group_size} {
    set members [lrange $order $first [expr {$first + $group_size - 1}]]
    set index [expr {$first / $group_size}]
    set inst [odb::dbInst_create $block $group_buffer "scan_enable_chain${chain}_group${index}_buffer"]
    set net [odb::dbNet_create $block "scan_enable_chain${chain}_group${index}"]
    [$inst findITerm A] connect $chain_net
    [$inst findITerm Y] connect $net
    set loads {}
    foreach flop $members {
      set se [$flop findITerm SE]
      $se disconnect
      $se connect $net
      lappend loads $se
    }
    place_at_centroid $inst $loads
    lappend group_inputs [$inst findITerm A]
  }
  place_at_centroid $chain_inst $group_inputs
  lappend report "chain $chain: [llength $order] flops"
}
global_connect
puts "scan: [join $report {, }], $dead_cells dead cells removed"
