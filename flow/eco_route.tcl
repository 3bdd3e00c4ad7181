source [file join [file dirname [info script]] common.tcl]
set eco_dir $::env(ECO_DIR)

# A lower top layer keeps the upper masks out of the change.
set top_layer $signal_top_layer($level)
if {[info exists ::env(ECO_TOP_LAYER)] && $::env(ECO_TOP_LAYER) ne ""} {
  set top_layer $::env(ECO_TOP_LAYER)
}
read_physical
read_def $eco_dir/eco_patched.def
set block [ord::get_db_block]

set file [open $eco_dir/eco_nets.txt]
set changed [dict create]
foreach name [split [string trim [read $file]] \n] {
  set net [$block findNet $name]
  if {$net eq "NULL"} {
    error "changed net $name is not in the patched design"
  }
  dict set changed $name $net
}
close $file

# HELD NETS
# Every other net becomes special, its wire turned into special shapes of the
# same layers and vias. The router then sees them as fixed metal and cannot
# move them to make way, which it does with regular wires of any type.
set shape [odb::dbShape]
set shapes [odb::dbWireShapeItr]
set held 0
foreach net [$block getNets] {
  if {[$net isSpecial] || [dict exists $changed [$net getName]]} {
    continue
  }
  set wire [$net getWire]
  if {$wire ne "NULL"} {
    set special [odb::dbSWire_create $net ROUTED]
    $shapes begin $wire
    while {[$shapes next $shape]} {
      if {[$shape isVia]} {
        set via [$shape getTechVia]
        if {$via eq "NULL"} {
          set via [$shape getVia]
        }
        odb::dbSBox_create $special $via {*}[$shape getViaXY] NONE
      } else {
        odb::dbSBox_create $special [$shape getTechLayer] [$shape xMin] [$shape yMin] [$shape xMax] [$shape yMax] NONE
      }
    }
    odb::dbWire_destroy $wire
  }
  $net setSpecial
  incr held
}
puts "eco: $held nets held, [dict size $changed] to route"

# ROUTE
# Timing is not loaded here, so both routers work without slack.
set_routing_layers -signal M2-$top_layer
global_route -critical_nets_percentage 0 -allow_congestion
set time_limit $::env(ECO_ROUTE_SECONDS)
set route_args [list -bottom_routing_layer M2 -top_routing_layer $top_layer -no_timing \
  -droute_time_limit $time_limit -verbose 1]
detailed_route -output_drc $eco_dir/eco_route_drc.rpt {*}$route_args

# ANTENNAS
# Cured by metal bridges alone on the changed nets, since no cell may be added.
set antennas 0
dict for {name net} $changed {
  incr antennas [check_antennas -net $name]
}
if {$antennas > 0} {
  puts "eco: $antennas antenna violations, bridged"
  repair_antennas -jumper_only
  detailed_route -output_drc $eco_dir/eco_route_drc.rpt {*}$route_args
}

# WIRES OF THE CHANGED NETS
# Written as the steps of the wire encoder, which the patch session replays.
set decoder [odb::dbWireDecoder]
set step_names [dict create]
foreach step {path junction short vwire point point_ext via tech_via rect iterm bterm rule} {
  dict set step_names [set odb::dbWireDecoder_[string toupper $step]] $step
}
dict set step_names $odb::dbWireDecoder_END_DECODE end
set output [open $eco_dir/eco_wires.tcl.next w]
dict for {name net} $changed {
  set wire [$net getWire]
  if {$wire eq "NULL"} {
    continue
  }
  set steps {}
  $decoder begin $wire
  while {[set step [dict get $step_names [$decoder next]]] ne "end"} {
    switch $step {
      path {
        lappend steps [list path [[$decoder getLayer] getName] [$decoder getWireType]]
      }
      junction - short {
        lappend steps [list $step [$decoder getJunctionValue] [[$decoder getLayer] getName] [$decoder getWireType]]
      }
      point {
        lappend steps [list point [$decoder getJunctionId] {*}[$decoder getPoint]]
      }
      point_ext {
        lappend steps [list point_ext [$decoder getJunctionId] {*}[$decoder getPoint_ext]]
      }
      tech_via {
        lappend steps [list tech_via [$decoder getJunctionId] [[$decoder getTechVia] getName]]
      }
      rect {
        lappend steps [list rect {*}[$decoder getRect]]
      }
      iterm - bterm {
      }
      default {
        error "net $name: a wire step of kind $step cannot be carried over"
      }
    }
  }
  puts $output [list dict set eco_wires $name $steps]
}
close $output
file rename -force $eco_dir/eco_wires.tcl.next $eco_dir/eco_wires.tcl
