source [file join [file dirname [info script]] common.tcl]
load_stage 1_floorplan

# SUPPLIES
# Every cell of the top is always on. The partition's VDD pins are its
# switched rail.
add_global_connection -net VDD_SW -inst_pattern "^$::env(PARTITION_INSTANCE)\$" -pin_pattern {^VDD$} -power
add_global_connection -net VDD -pin_pattern {^VDD$} -power
add_global_connection -net VSS -pin_pattern {^VSS$} -ground
global_connect
set_voltage_domain -name CORE -power VDD -ground VSS -secondary_power VDD_SW

# CELL GRID AND MESH
# M8 and M9 carry nothing but supply. Their straps are close to the widest
# that the layers allow (2 um), at the 1 um spacing that such a width needs,
# and alternate between the two nets of a region, so that every bump pad
# covers several straps of its own net.
set mesh_width 1.92
set mesh_spacing 1.08
set mesh_pitch 6.0
set mesh_offset 1.5
define_pdn_grid -name core -voltage_domains CORE
add_pdn_stripe -grid core -layer M1 -width 0.018 -followpins
add_pdn_stripe -grid core -layer M2 -width 0.018 -followpins
add_pdn_stripe -grid core -layer M5 -width $m5_width -spacing $m5_spacing -pitch $m5_pitch -offset $m5_offset -nets {VDD VSS}
add_pdn_stripe -grid core -layer M6 -width 0.288 -spacing 0.096 -pitch 2.7 -offset 0.513 -nets {VDD VSS}
add_pdn_stripe -grid core -layer M7 -width 0.544 -spacing 4.856 -pitch 10.8 -offset 2.7 -nets {VDD VSS}
add_pdn_stripe -grid core -layer M8 -width $mesh_width -spacing $mesh_spacing -pitch $mesh_pitch -offset $mesh_offset -nets {VDD VSS}
add_pdn_stripe -grid core -layer M9 -width $mesh_width -spacing $mesh_spacing -pitch $mesh_pitch -offset $mesh_offset -nets {VDD VSS}
add_pdn_connect -grid core -layers {M1 M2}
add_pdn_connect -grid core -layers {M2 M5}
add_pdn_connect -grid core -layers {M5 M6}
add_pdn_connect -grid core -layers {M6 M7} -cut_pitch 0.078
add_pdn_connect -grid core -layers {M7 M8}
add_pdn_connect -grid core -layers {M8 M9} -cut_pitch 0.114

# MEMORIES
# The straps stop one row short of the rows' keep-out, so that a rail that
# survives at the edge of a keep-out still meets a strap.
define_pdn_grid -name memories -voltage_domains CORE -macro -cells {fakeram_256x128 fakeram7_256x32} -halo 0.81
add_pdn_connect -grid memories -layers {M4 M5}

# A context memory draws 4 mW through 5.5 um of width, which the straps of
# the cell grid cannot bring down from M8 within the top's share of drop. It
# gets M5 straps every 0.54 um and a pair of M7 straps of its own.
define_pdn_grid -name contexts -voltage_domains CORE -macro -cells {fakeram7_64x21} -halo 0.81
add_pdn_stripe -grid contexts -layer M5 -width $m5_width -spacing 0.15 -pitch 0.54 -offset 0.1
add_pdn_stripe -grid contexts -layer M7 -width 0.544 -spacing 1.456 -pitch 4.0 -offset 1.0 -nets {VDD VSS}
add_pdn_connect -grid contexts -layers {M4 M5}
add_pdn_connect -grid contexts -layers {M5 M6}
add_pdn_connect -grid contexts -layers {M6 M7} -cut_pitch 0.078
add_pdn_connect -grid contexts -layers {M7 M8}

# PARTITION
# Its own grid ends in M6 straps. Over it the top's M8 and M9 carry VDD_SW
# and VSS like the mesh elsewhere, shifted so that each VSS strap lines up
# with a VSS strap of the always-on mesh. No signal of the top crosses the
# partition, so M7 joins every M6 pin every 2.7 um. Its straps lie clear of
# the cuts that divide the partition's pins every 10.8 um.
set partition [[ord::get_db_block] findInst $::env(PARTITION_INSTANCE)]
lassign [$partition getLocation] partition_x partition_y
set core_x [[[ord::get_db_block] getCoreArea] xMin]
set core_y [[[ord::get_db_block] getCoreArea] yMin]
proc aligned_offset {offset pitch shift} {
  set value [expr {fmod($offset + $shift, $pitch)}]
  return [expr {$value < 0 ? $value + $pitch : $value}]
}
set shift_x [dbu [expr {$core_x - $partition_x}]]
set shift_y [dbu [expr {$core_y - $partition_y}]]
define_pdn_grid -name partition -voltage_domains CORE -macro -instances "^$::env(PARTITION_INSTANCE)\$" -grid_over_boundary
add_pdn_stripe -grid partition -layer M7 -width 0.544 -spacing 0.806 -pitch 2.7 -offset 0.675 -nets {VDD_SW VSS}
add_pdn_stripe -grid partition -layer M8 -width $mesh_width -spacing $mesh_spacing -pitch $mesh_pitch -offset [aligned_offset $mesh_offset $mesh_pitch $shift_y] -nets {VDD_SW VSS}
add_pdn_stripe -grid partition -layer M9 -width $mesh_width -spacing $mesh_spacing -pitch $mesh_pitch -offset [aligned_offset $mesh_offset $mesh_pitch $shift_x] -nets {VDD_SW VSS}
add_pdn_connect -grid partition -layers {M6 M7} -cut_pitch 0.078
add_pdn_connect -grid partition -layers {M7 M8}
add_pdn_connect -grid partition -layers {M8 M9} -cut_pitch 0.114

pdngen

# SHARED GROUND
# The two grids stop short of each other at the domain boundary. Each VSS
# strap of M9 over the partition is carried down to the always-on VSS strap
# below it, so that the ground is one net in metal.
set vss [[ord::get_db_block] findNet VSS]
set m9 [[[ord::get_db] getTech] findLayer M9]
set boundary [$partition getBBox]
set north {}
set south {}
foreach swire [$vss getSWires] {
  foreach box [$swire getWires] {
    if {[$box isVia] || [$box getTechLayer] ne $m9} {
      continue
    }
    if {[$box yMin] >= [$boundary yMin]} {
      lappend north $box
    } elseif {[$box yMax] <= [$boundary yMin]} {
      lappend south $box
    }
  }
}
set bridge [odb::dbSWire_create $vss ROUTED]
set bridges 0
foreach upper $north {
  foreach lower $south {
    if {[$lower xMin] == [$upper xMin] && [$lower xMax] == [$upper xMax]} {
      odb::dbSBox_create $bridge $m9 [$upper xMin] [$lower yMax] [$upper xMax] [$upper yMin] STRIPE
      incr bridges
    }
  }
}
if {$bridges == 0} {
  error "no VSS strap of M9 crosses the domain boundary"
}
puts "pdn: $bridges VSS straps joined across the domain boundary"
save_stage 2_pdn
foreach net {VDD VDD_SW VSS} {
  check_power_grid -net $net -dont_require_terminals
}
