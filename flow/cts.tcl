source [file join [file dirname [info script]] common.tcl]
source $flow_dir/corners.tcl
source $flow_dir/lanes.tcl
load_corners 5_detail_place

# SETTINGS
repair_settings
set_routing_layers -signal M2-$signal_top_layer($level) -clock M4-$signal_top_layer($level)
set_clock_wire
set block [ord::get_db_block]
set clock_net [[$block findBTerm $::env(CLOCK_PORT)] getNet]

# PARTITION OFF THE TREE
# At the top the partition takes its clock from the register tree once it
# stands, so that the tree builder does not put it on a macro tree of its
# own, early against the registers.
set macro_pins {}
foreach iterm [$clock_net getITerms] {
  if {[[[$iterm getInst] getMaster] isBlock]} {
    lappend macro_pins $iterm
  }
}
foreach iterm $macro_pins {
  $iterm disconnect
}
puts "cts: [llength $macro_pins] macro clock pins held off the tree"

# MEMORY LEAVES
# Every memory takes its clock through a clock gate, which alone would give a
# memory pin some 220 ps of slew. Each gate therefore drives a leaf buffer at
# its memory pins, a BUFx16f for the two banks of an engine and a BUFx8 for a
# record or context memory, and stands beside it. Both banks of an engine
# share their gate and leaf, so that the next-state loop sees no skew between
# them. The gate's own clock pin stays on the tree, which balances it as it
# does every other gate. Hung after the tree from nets above the register
# leaves, the gates loaded those nets with long wires and made a third of the
# registers 35 ps later than the rest.
proc connect_pin {iterm net} {
  set inst [$iterm getInst]
  set held [$inst isDoNotTouch]
  $inst setDoNotTouch 0
  $iterm disconnect
  $iterm connect $net
  $inst setDoNotTouch $held
}

proc iterm_xy {iterm} {
  set box [$iterm getBBox]
  return [list [expr {([$box xMin] + [$box xMax]) / 2}] [expr {([$box yMin] + [$box yMax]) / 2}]]
}

proc pins_centre {pins} {
  set x 0
  set y 0
  foreach iterm $pins {
    lassign [iterm_xy $iterm] px py
    incr x $px
    incr y $py
  }
  return [list [expr {$x / [llength $pins]}] [expr {$y / [llength $pins]}]]
}

set memory_leaves {}
foreach inst [$block getInsts] {
  if {![regexp {^ICG} [[$inst getMaster] getName]]} {
    continue
  }
  set gated_net [[$inst findITerm GCLK] getNet]
  if {$gated_net eq "NULL"} {
    continue
  }
  set pins {}
  foreach iterm [$gated_net getITerms] {
    if {[[[$iterm getInst] getMaster] isBlock]} {
      lappend pins $iterm
    }
  }
  if {[llength $pins] == 0} {
    continue
  }
  set master_name [expr {[llength $pins] > 1 ? "BUFx16f_ASAP7_75t_L" : "BUFx8_ASAP7_75t_L"}]
  set name "clk_leaf_[string map {. _ [ _ ] _ \\ {}} [$inst getName]]"
  set buffer [odb::dbInst_create $block [[ord::get_db] findMaster $master_name] $name]
  set net [odb::dbNet_create $block ${name}_net]
  $net setSigType CLOCK
  [$buffer findITerm Y] connect $net
  foreach iterm $pins {
    connect_pin $iterm $net
  }
  [$buffer findITerm A] connect $gated_net
  set xy [pins_centre $pins]
  $buffer setLocation {*}$xy
  $buffer setPlacementStatus PLACED
  $inst setLocation {*}$xy
  $inst setPlacementStatus PLACED
  lappend memory_leaves [list $buffer $pins $inst]
}
set memory_count [llength [concat {*}[lmap leaf $memory_leaves {lindex $leaf 1}]]]
if {$memory_count != [llength [instances_of $bank_master]] + [llength [instances_of $record_master]]
    + [llength [instances_of $context_master]]} {
  error "$memory_count memory clock pins behind clock gates, not every memory"
}
detailed_placement
puts "cts: [llength $memory_leaves] memory clock gates with a leaf buffer each on $memory_count memory pins"

# PORT REGISTERS OFF THE TREE
# In the partition the ingress registers and the class-map byte registers of
# each lane take a leaf of their own, hung ahead of the registers' mean. The
# decoder inputs have no minimum delay, and a picosecond of hold there costs
# about 1.5 ps of setup when bought with clock lead, 2 ps with a delay cell.
# The byte leaves with 84 ps in hand, and the flow's timer counts the
# reference register's early arrival against it, some 30 ps more than the
# sign-off does.
set port_leaves {}
if {$level eq "hvn_switched"} {
  foreach lane [find_lanes] {
    foreach {group lead} {u_ingress. 10.0 u_normalizer.map_byte 16.0} {
      set prefix "[dict get $lane path].$group"
      set pins {}
      foreach iterm [$clock_net getITerms] {
        if {[string first $prefix [string map {\\ "" / .} [[$iterm getInst] getName]]] == 0} {
          lappend pins $iterm
        }
      }
      if {[llength $pins] == 0} {
        error "no register of $prefix hangs on the clock port"
      }
      foreach iterm $pins {
        $iterm disconnect
      }
      lappend port_leaves [list [string trimright $prefix .] $pins BUFx12f_ASAP7_75t_L $lead]
      puts "cts: [llength $pins] clock pins of $prefix held off the tree"
    }
  }
}

# SPARE FLOPS ON THE TREE
# Spare flops are sinks of the tree like every other register, so that a flop
# taken into use later runs on every cycle and arrives like the registers
# around it. Hung after the tree on the nets that feed clock gates, as in
# release 2.0, they arrived up to 165 ps early. The builder stops on a held
# instance, so their hold is lifted while it runs.
set spare_flops {}
foreach iterm [$clock_net getITerms] {
  if {[regexp {^spare_g[0-9]+_} [[$iterm getInst] getName]]} {
    lappend spare_flops [$iterm getInst]
  }
}
foreach flop $spare_flops {
  $flop setDoNotTouch 0
}
puts "cts: [llength $spare_flops] spare flops on the clock port's net"

# TREE
clock_tree_synthesis -root_buf BUFx12f_ASAP7_75t_L \
  -buf_list {BUFx4_ASAP7_75t_L BUFx6f_ASAP7_75t_L BUFx8_ASAP7_75t_L BUFx12f_ASAP7_75t_L} \
  {*}[step_args CTS_ARGS]
foreach flop $spare_flops {
  $flop setDoNotTouch 1
}
set_propagated_clock [all_clocks]
estimate_parasitics -placement

# Nets of the ungated tree below the port, found through its buffers.
proc tree_nets {root} {
  set nets [list $root]
  set queue [list $root]
  while {[llength $queue] > 0} {
    set net [lindex $queue 0]
    set queue [lrange $queue 1 end]
    foreach iterm [$net getITerms] {
      set inst [$iterm getInst]
      if {![$iterm isInputSignal] || ![regexp {^BUF} [[$inst getMaster] getName]]} {
        continue
      }
      set next [[$inst findITerm Y] getNet]
      if {$next ne "NULL" && [lsearch -exact $nets $next] < 0} {
        lappend nets $next
        lappend queue $next
      }
    }
  }
  return $nets
}

proc pin_of {iterm} {
  return [get_pins "[sta_name [[$iterm getInst] getName]]/[[$iterm getMTerm] getName]"]
}


# Late arrival at SS where a net leaves its driver, 0 at the port.
proc net_arrival {net} {
  foreach iterm [$net getITerms] {
    if {[$iterm isOutputSignal]} {
      return [get_property [pin_of $iterm] arrival_max_rise]
    }
  }
  return 0.0
}

# Distance in microns from a point to the nearest pin on a net.
proc net_distance {net xy} {
  set best 1e18
  foreach iterm [$net getITerms] {
    lassign [iterm_xy $iterm] x y
    set best [expr {min($best, abs($x - [lindex $xy 0]) + abs($y - [lindex $xy 1]))}]
  }
  return [dbu $best]
}

proc register_mean_arrival {} {
  set sum 0.0
  set count 0
  foreach pin [all_registers -clock_pins] {
    set arrival [get_property $pin arrival_max_rise]
    if {![get_property [get_cells -of_objects $pin] is_macro] && abs($arrival) < 1e6} {
      set sum [expr {$sum + $arrival}]
      incr count
    }
  }
  return [expr {$sum / $count}]
}

# PARTITION AND PORT REGISTER LEAVES
# At the top the partition's clock pin gets a leaf of its own.
set leaves {}
foreach iterm $macro_pins {
  lappend leaves [list [[$iterm getInst] getName] [list $iterm] BUFx8_ASAP7_75t_L 0.0]
}
lappend leaves {*}$port_leaves

# The partition aims at the top's registers less its own tree, and at the
# top 12 ps behind them, midway in the window between its decoder inputs and
# its ready outputs. A partition pin at 90 ps missed the inputs by 4 ps and
# one at 123 ps the outputs by 5 ps.
set tree [tree_nets $clock_net]
set register_mean [register_mean_arrival]
set partition_inner 0.0
set partition_lag 0.0
if {$level eq "hvn_top"} {
  source $flow_dir/partition_clock.tcl
  set partition_lag 12.0
}

# Leaves are hung one at a time. Each is first fed from the nearest tree net
# to learn its own delay, then moved to the net at which its pins come
# nearest their aim, with the wire to that net counted at 0.2 ps a micron.
proc ranked_feeds {xy leaf_delay aim} {
  global tree
  set ranked {}
  foreach net $tree {
    lappend ranked [list [expr {abs([net_arrival $net] + $leaf_delay - $aim) + 0.2 * [net_distance $net $xy]}] $net]
  }
  return [lmap item [lsort -real -index 0 $ranked] {lindex $item 1}]
}

set partition_leaf_cells {BUFx8_ASAP7_75t_L BUFx4_ASAP7_75t_L BUFx4_ASAP7_75t_R BUFx2_ASAP7_75t_R}
set port_leaf_cells {BUFx16f_ASAP7_75t_L BUFx12f_ASAP7_75t_L BUFx10_ASAP7_75t_L BUFx8_ASAP7_75t_L}

# Tries a leaf on every feed with every cell and leaves it on the pair whose
# score, the head of the list that the score command returns, is highest.
proc best_leaf {buffer feeds masters score best} {
  foreach master_name $masters {
    $buffer swapMaster [[ord::get_db] findMaster $master_name]
    foreach net $feeds {
      [$buffer findITerm A] disconnect
      [$buffer findITerm A] connect $net
      estimate_parasitics -placement
      set result [{*}$score]
      puts "cts: [$buffer getName] as $master_name from [$net getName]: $result"
      if {[lindex $result 0] > [lindex $best 2]} {
        set best [concat [list $master_name $net] $result]
      }
    }
  }
  lassign $best master_name net
  $buffer swapMaster [[ord::get_db] findMaster $master_name]
  [$buffer findITerm A] disconnect
  [$buffer findITerm A] connect $net
  estimate_parasitics -placement
  return $best
}

# The partition's pin sets both its decoder inputs, whose hold inside the
# partition is about 90 ps, and its ready outputs, which leave about 335 ps
# after the pin, so it has to meet its aim within a few ps. The wire to a
# far feed is not in the estimate, and the tree's levels near the pin lie
# some 35 ps apart, so the best few feeds and the clock port's own net are
# measured with leaf cells of several strengths. The leaf is left on the
# best pair.
proc arrival_score {pin aim} {
  set arrival [get_property $pin arrival_max_rise]
  return [list [expr {-abs($arrival - $aim)}] $arrival]
}

set leaf_buffers {}
foreach leaf $leaves {
  lassign $leaf name pins master_name lead
  set xy [pins_centre $pins]
  set name "clk_leaf_[string map {. _ [ _ ] _ \\ {}} $name]"
  set buffer [odb::dbInst_create $block [[ord::get_db] findMaster $master_name] $name]
  set net [odb::dbNet_create $block ${name}_net]
  $net setSigType CLOCK
  [$buffer findITerm Y] connect $net
  foreach iterm $pins {
    $iterm connect $net
  }
  $buffer setLocation {*}$xy
  $buffer setPlacementStatus PLACED

  set nearest [lindex [lsort -real -index 0 [lmap net $tree {list [net_distance $net $xy] $net}]] 0 1]
  [$buffer findITerm A] connect $nearest
  estimate_parasitics -placement
  set pin [pin_of [lindex $pins 0]]
  set leaf_delay [expr {[get_property $pin arrival_max_rise] - [net_arrival $nearest]}]
  set aim [expr {$register_mean - $lead}]
  set feed [lindex [ranked_feeds $xy $leaf_delay $aim] 0]
  if {$level eq "hvn_switched"} {
    # The nearest feed by estimate once left an ingress leaf 26 ps behind its
    # aim, which cost the decoder inputs their hold at FF and then their
    # setup. The best few feeds for aims up to 40 ps early, since the
    # estimate runs late, are measured with leaf cells of several strengths
    # instead, as for the partition's pin at the top.
    set feeds {}
    foreach step {-40.0 -20.0 0.0} {
      lappend feeds {*}[lrange [ranked_feeds $xy $leaf_delay [expr {$aim + $step}]] 0 3]
    }
    set feeds [lsort -unique $feeds]
    set feed [lindex [best_leaf $buffer $feeds $port_leaf_cells [list arrival_score $pin $aim] {{} {} -1e18}] 1]
  }
  if {[[[lindex $pins 0] getInst] getName] eq $::env(PARTITION_INSTANCE)} {
    set aim [expr {$register_mean - $partition_inner + $partition_lag}]
    set feeds [lsort -unique [concat [list $clock_net] [lrange [ranked_feeds $xy $leaf_delay $aim] 0 7]]]
    set feed [lindex [best_leaf $buffer $feeds $partition_leaf_cells [list arrival_score $pin $aim] {{} {} -1e18}] 1]
    set partition_leaf [list $buffer $xy $leaf_delay $pin]
  }
  [$buffer findITerm A] disconnect
  [$buffer findITerm A] connect $feed
  lappend leaf_buffers [list $buffer $pins $aim]
}
estimate_parasitics -placement
foreach item $leaf_buffers {
  lassign $item buffer pins aim
  set pin [pin_of [lindex $pins 0]]
  puts [format "cts: %s from %s, pins at %.1f ps, aim %.1f ps, registers at %.1f ps" [$buffer getName] \
    [[[$buffer findITerm A] getNet] getName] [get_property $pin arrival_max_rise] $aim $register_mean]
}
foreach item $memory_leaves {
  lassign $item buffer pins gate
  puts [format "cts: %s behind %s, memory pins at %.1f ps, registers at %.1f ps" [$buffer getName] [$gate getName] \
    [get_property [pin_of [lindex $pins 0]] arrival_max_rise] $register_mean]
}

# LEGALIZE
estimate_parasitics -placement
detailed_placement
set report_file $out_dir/6_cts.rpt
set report [open $report_file w]
close $report
report_corner_slack $report_file "tree built, before repair"
report_clock_skew >> $report_file
report_clock_latency >> $report_file

# REPAIR BEHIND THE TREE
# The port budgets count from the registers' mean clock arrival, which only
# exists now.
set ::clock_tree_built 1
read_constraints
set_clock_wire
set_propagated_clock [all_clocks]
estimate_parasitics -placement

# GATES WITH LATE ENABLES
# A clock gate stands early in the tree by the depth of the tree below it,
# up to 170 ps at the top, so an enable from a port reaches it late. Gates
# whose enable misses setup here take the SLVT cell, whose setup time is
# some 20 ps shorter at SS.
if {$level eq "hvn_top"} {
  set swapped 0
  foreach inst [$block getInsts] {
    set master_name [[$inst getMaster] getName]
    if {![regexp {^ICG.*_ASAP7_75t_(R|L)$} $master_name]} {
      continue
    }
    if {[get_property [get_pins "[sta_name [$inst getName]]/ENA"] slack_max] < 0} {
      $inst swapMaster [[ord::get_db] findMaster [regsub {_(R|L)$} $master_name _SL]]
      incr swapped
    }
  }
  estimate_parasitics -placement
  puts "cts: $swapped clock gates take the SLVT cell"
}

repair_design
repair_timing -setup -setup_margin 10

# In the partition, padding for hold must leave setup slack in hand, or it
# lands on branches that the late port paths share.
set hold_keep {}
if {$level eq "hvn_switched"} {
  set hold_keep [list -setup_margin 10]
}
repair_timing -hold -hold_margin 15 {*}$hold_keep

# LATE PORT ENDS
# A path from an input port into a clock gate or a register gains only from a
# later capture clock. Each such end that repair leaves under 15 ps of setup
# gets a buffer on its clock pin, the fastest of three that lifts it to 15 ps,
# or the slowest that fits, as long as the launch paths of the registers
# behind it keep 30 ps and those on port paths stay within 20 ps of the
# registers' mean. Hold repair follows.
proc clocked_registers {inst} {
  if {![regexp {^ICG} [[$inst getMaster] getName]]} {
    return [list $inst]
  }
  set registers {}
  set queue [list [[$inst findITerm GCLK] getNet]]
  while {[llength $queue] > 0} {
    set net [lindex $queue 0]
    set queue [lrange $queue 1 end]
    foreach iterm [$net getITerms] {
      set load [$iterm getInst]
      if {![$iterm isInputSignal]} {
        continue
      }
      if {[regexp {^(BUF|INV)} [[$load getMaster] getName]]} {
        lappend queue [[$load findITerm Y] getNet]
      } else {
        lappend registers $load
      }
    }
  }
  return $registers
}

proc worst_slack_of {paths} {
  if {[llength $paths] == 0} {
    return 1e6
  }
  return [get_property [lindex $paths 0] slack]
}

# Setup slack of the paths launched by the registers, and the latest clock
# arrival among those of them on port paths.
proc launch_state {registers} {
  set cells [lmap inst $registers {get_cells [sta_name [$inst getName]]}]
  set launch [worst_slack_of [find_timing_paths -from $cells -path_delay max -corner ss]]
  set port_arrival -1e6
  foreach inst $registers cell $cells {
    if {[llength [find_timing_paths -from [all_inputs] -to $cell -path_delay max -corner ss]] > 0
        || [llength [find_timing_paths -from $cell -to [all_outputs] -path_delay max -corner ss]] > 0} {
      set clock_pin [get_pins "[get_full_name $cell]/CLK"]
      set port_arrival [expr {max($port_arrival, [get_property $clock_pin arrival_max_rise])}]
    }
  }
  return [list $launch $port_arrival]
}

if {$level eq "hvn_top"} {
  set skew_cells {BUFx2_ASAP7_75t_SL BUFx2_ASAP7_75t_L BUFx2_ASAP7_75t_R}
  set skew_target 15.0
  set launch_keep 30.0
  set port_window 20.0
  set ends {}
  foreach path [find_timing_paths -from [all_inputs] -path_delay max -corner ss -slack_max $skew_target \
      -group_path_count 200 -endpoint_path_count 1] {
    set pin [get_property $path endpoint]
    set cell [get_cells -of_objects $pin]
    set inst [$block findInst [get_full_name $cell]]
    if {$inst eq "NULL" || [get_property $cell is_macro] || [get_full_name $cell] eq $::env(PARTITION_INSTANCE)} {
      continue
    }
    if {[$inst findITerm CLK] eq "NULL" || [lsearch -exact $ends $inst] >= 0} {
      continue
    }
    lappend ends $inst
  }
  set skewed 0
  foreach inst $ends {
    set name [sta_name [$inst getName]]
    set end_pin [get_pins $name/[expr {[regexp {^ICG} [[$inst getMaster] getName]] ? "ENA" : "D"}]]
    set clock_pin [get_pins $name/CLK]
    set slack [get_property $end_pin slack_max]
    set arrival [get_property $clock_pin arrival_max_rise]
    set registers [clocked_registers $inst]
    lassign [launch_state $registers] launch port_arrival
    set room [expr {min($launch - $launch_keep, $register_mean + $port_window - $port_arrival)}]
    if {$room < 10.0} {
      puts [format "cts: %s at %.1f ps keeps its clock, %.1f ps of room" $name $slack $room]
      continue
    }
    set buffer_name "clk_skew_$skewed"
    set buffer [insert_buffer -buffer_cell [lindex $skew_cells 0] -load_pins $clock_pin -buffer_name $buffer_name \
      -net_name ${buffer_name}_net]
    set buffer [$block findInst [get_full_name $buffer]]
    [[$buffer findITerm Y] getNet] setSigType CLOCK
    $buffer setLocation {*}[iterm_xy [$inst findITerm CLK]]
    $buffer setPlacementStatus PLACED
    set kept {}
    foreach master_name $skew_cells {
      $buffer swapMaster [[ord::get_db] findMaster $master_name]
      estimate_parasitics -placement
      set delay [expr {[get_property $clock_pin arrival_max_rise] - $arrival}]
      if {$delay > $room} {
        break
      }
      set kept $master_name
      if {$slack + $delay >= $skew_target} {
        break
      }
    }
    if {$kept eq ""} {
      set feed [[$buffer findITerm A] getNet]
      set leaf [[$buffer findITerm Y] getNet]
      [$inst findITerm CLK] disconnect
      [$inst findITerm CLK] connect $feed
      odb::dbInst_destroy $buffer
      odb::dbNet_destroy $leaf
      estimate_parasitics -placement
      puts [format "cts: %s at %.1f ps keeps its clock, %.1f ps of room against %.1f ps" $name $slack $room $delay]
      continue
    }
    $buffer swapMaster [[ord::get_db] findMaster $kept]
    estimate_parasitics -placement
    puts [format "cts: %s from %.1f ps to %.1f ps with %s, clock %.1f ps later, %d registers, room %.1f ps" \
      $name $slack [get_property $end_pin slack_max] $kept [expr {[get_property $clock_pin arrival_max_rise] - $arrival}] \
      [llength $registers] $room]
    incr skewed
  }
  puts "cts: $skewed late port ends take a later clock"
}

# PARTITION EDGE
# The window for the partition's pin moves with its views, and the slew of
# its leaf changes the partition's own tree. Once the paths across its edge
# are repaired, the feeds and leaf cells near the pin are tried again, and
# the pair kept gives the best of the setup slack into its inputs and out of
# its outputs. Each ps of hold that its inputs lack against 10 ps at FF
# counts as 1.7 ps of their setup, which the hold buffers will take at SS.
# The repair is then run again.
proc edge_slack {args} {
  return [get_property [lindex [find_timing_paths {*}$args] 0] slack]
}

proc edge_score {inputs outputs} {
  set setup_in [edge_slack -to $inputs -path_delay max -corner ss]
  set setup_out [edge_slack -through $outputs -path_delay max -corner ss]
  set hold_in [edge_slack -to $inputs -path_delay min -corner ff]
  return [list [expr {min($setup_out, $setup_in - 1.7 * max(0.0, 10.0 - $hold_in))}] $setup_in $setup_out $hold_in]
}

if {$level eq "hvn_top"} {
  lassign $partition_leaf buffer xy leaf_delay pin
  set partition_name [sta_name $::env(PARTITION_INSTANCE)]
  set inputs {}
  foreach input [get_pins -filter "direction == input" $partition_name/*] {
    if {[get_full_name $input] ne [get_full_name $pin]} {
      lappend inputs $input
    }
  }
  set outputs [get_pins -filter "direction == output" $partition_name/*]
  set best [concat [list [[$buffer getMaster] getName] [[$buffer findITerm A] getNet]] [edge_score $inputs $outputs]]
  puts [format "cts: partition edge before: setup in %.1f ps, out %.1f ps, hold in %.1f ps" {*}[lrange $best 3 5]]
  set arrival [get_property $pin arrival_max_rise]
  set feeds {}
  foreach aim [lmap step {-60.0 -30.0 0.0 30.0 60.0} {expr {$arrival + $step}}] {
    lappend feeds {*}[lrange [ranked_feeds $xy $leaf_delay $aim] 0 3]
  }
  set feeds [lsort -unique [concat [list $clock_net] $feeds]]
  set best [best_leaf $buffer $feeds $partition_leaf_cells [list edge_score $inputs $outputs] $best]
  lassign $best master_name net
  puts [format "cts: partition edge after: %s from %s, pin at %.1f ps, setup in %.1f ps, out %.1f ps, hold in %.1f ps" \
    $master_name [$net getName] [get_property $pin arrival_max_rise] {*}[lrange $best 3 5]]
  repair_timing -setup -setup_margin 10
  repair_timing -hold -hold_margin 15
}

# SCAN ENABLE TREE
# The functional constraints hold scan_en constant, so no repair sees the
# slew on its tree, and the routed repair once left two of its buffers at
# HB1xp67 with 370 ps on their loads. At the top each buffer of that tree
# whose loads see over half the 320 ps limit here is made stronger, and the
# tree and its nets are then kept from repair.
if {$level eq "hvn_top"} {
  set enable_strengths {HB1xp67 BUFx2 BUFx3 BUFx4 BUFx5 BUFx6f BUFx8 BUFx10 BUFx12f}
  set enable_slew_limit 160.0
  unset_case_analysis [get_ports $::env(SCAN_ENABLE)]
  estimate_parasitics -placement
  set enable_buffers {}
  set queue [list [[$block findBTerm $::env(SCAN_ENABLE)] getNet]]
  while {[llength $queue] > 0} {
    set net [lindex $queue 0]
    set queue [lrange $queue 1 end]
    foreach iterm [$net getITerms] {
      set load [$iterm getInst]
      if {[$iterm isInputSignal] && [regexp {^(BUF|HB|INV)} [[$load getMaster] getName]]} {
        lappend enable_buffers $load
        lappend queue [[$load findITerm Y] getNet]
      }
    }
  }
  set resized 0
  foreach buffer $enable_buffers {
    # A buffer on the scan_en pin is held as a port buffer since detailed
    # placement, so the hold is lifted while it is sized.
    $buffer setDoNotTouch 0
    set net [[$buffer findITerm Y] getNet]
    while {1} {
      set worst 0.0
      foreach iterm [$net getITerms] {
        if {[$iterm isInputSignal]} {
          set worst [expr {max($worst, [get_property [pin_of $iterm] slew_max])}]
        }
      }
      if {$worst <= $enable_slew_limit || ![regexp {^([A-Za-z0-9]+)_(ASAP7_75t_.*)$} [[$buffer getMaster] getName] -> size flavour]} {
        break
      }
      set step [lsearch -exact $enable_strengths $size]
      if {$step < 0 || $step == [llength $enable_strengths] - 1} {
        break
      }
      $buffer swapMaster [[ord::get_db] findMaster [lindex $enable_strengths [expr {$step + 1}]]_$flavour]
      estimate_parasitics -placement
      incr resized
    }
    $buffer setDoNotTouch 1
    $net setDoNotTouch 1
  }
  set_case_analysis 0 [get_ports $::env(SCAN_ENABLE)]
  estimate_parasitics -placement
  puts "cts: [llength $enable_buffers] scan enable buffers kept from repair, $resized steps up in size"
}

# Repair moves clock gates towards their registers, and with them loads of the
# test enable, whose nets it skips while the functional constraints hold them
# constant. In the partition they are repaired here with 15% of the slew limit
# in hand for the routes, and again on global routes.
if {$level eq "hvn_switched"} {
  unset_case_analysis [get_ports scan_en]
  repair_design -slew_margin 15 -cap_margin 15
  set_case_analysis 0 [get_ports scan_en]
}
detailed_placement
check_placement -verbose
run_hook POST_CTS_TCL

save_stage 6_cts
estimate_parasitics -placement
report_corner_slack $report_file "after repair"
report_clock_skew >> $report_file
report_checks -path_delay max -corner ss -group_path_count 5 -format end >> $report_file
report_checks -path_delay min -corner ff -group_path_count 5 -format end >> $report_file
report_checks -path_delay max -corner ss -fields {slew cap fanout} -digits 1 >> $report_file
report_checks -path_delay min -corner ff -digits 1 >> $report_file
