source [file join [file dirname [info script]] common.tcl]
load_stage 1_floorplan

# SUPPLIES
# The partition has its own VDD, which the top joins to VDD_SW.
add_global_connection -net VDD -pin_pattern {^VDD$} -power
add_global_connection -net VSS -pin_pattern {^VSS$} -ground
global_connect
set_voltage_domain -name CORE -power VDD -ground VSS

# CELL GRID
# M6 straps become the block's supply pins, where the top's M7 lands.
define_pdn_grid -name core -voltage_domains CORE -pins M6
add_pdn_stripe -grid core -layer M1 -width 0.018 -followpins
add_pdn_stripe -grid core -layer M2 -width 0.018 -followpins
add_pdn_stripe -grid core -layer M5 -width $m5_width -spacing $m5_spacing -pitch $m5_pitch -offset $m5_offset
add_pdn_stripe -grid core -layer M6 -width 0.288 -spacing 0.096 -pitch 2.7 -offset 0.513
add_pdn_connect -grid core -layers {M1 M2}
add_pdn_connect -grid core -layers {M2 M5}
add_pdn_connect -grid core -layers {M5 M6}

# MEMORIES
# Their supply pins are M4 bars across the whole macro, met by the M5 straps.
# The straps stop one row short of the rows' keep-out, so that a rail that
# survives at the edge of a keep-out still meets a strap.
define_pdn_grid -name memories -voltage_domains CORE -macro -cells {fakeram_256x128 fakeram7_256x32} -halo 0.81
add_pdn_connect -grid memories -layers {M4 M5}

# A context memory draws about 4 mW through 5.5 um of width, more than the two
# straps of each net that cross it can pass within the partition's share of
# drop. It gets straps of its own every 0.54 um.
define_pdn_grid -name contexts -voltage_domains CORE -macro -cells {fakeram7_64x21} -halo 0.81
add_pdn_stripe -grid contexts -layer M5 -width $m5_width -spacing 0.15 -pitch 0.54 -offset 0.1
add_pdn_connect -grid contexts -layers {M4 M5}
add_pdn_connect -grid contexts -layers {M5 M6}

pdngen

# PIN PIECES
# The top's grid analysis draws a block's current at the centre of each of
# its supply pin shapes. Each M6 pin is cut into abutting pieces at every
# 10.8 um of the block, so that the top sees the current spread along the
# block as the straps carry it. The metal itself stays whole.
set piece [um 10.8]
foreach name {VDD VSS} {
  set port [[ord::get_db_block] findBTerm $name]
  foreach pin [$port getBPins] {
    set boxes {}
    foreach box [$pin getBoxes] {
      lappend boxes [list [$box getTechLayer] [$box xMin] [$box yMin] [$box xMax] [$box yMax]]
    }
    odb::dbBPin_destroy $pin
    foreach box $boxes {
      lassign $box layer x_min y_min x_max y_max
      set start $x_min
      while {$start < $x_max} {
        set end [expr {min(($start / $piece + 1) * $piece, $x_max)}]
        set pin [odb::dbBPin_create $port]
        odb::dbBox_create $pin $layer $start $y_min $end $y_max
        $pin setPlacementStatus FIRM
        set start $end
      }
    }
  }
}

check_power_grid -net VDD
check_power_grid -net VSS
save_stage 2_pdn
