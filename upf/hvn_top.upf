upf_version 2.1
set_scope /

# POWER DOMAINS
# Lanes 2 and 3 sit in the hardened partition on their own rail, which the
# board regulator turns off. There is no switch cell on the die.
create_power_domain PD_TOP -include_scope
create_power_domain PD_SWITCHED -elements {u_switched}

# SUPPLIES
create_supply_port VDD
create_supply_port VDD_SW
create_supply_port VSS
create_supply_net VDD -domain PD_TOP
create_supply_net VDD_SW -domain PD_SWITCHED
create_supply_net VSS -domain PD_TOP
create_supply_net VSS -domain PD_SWITCHED -reuse
connect_supply_net VDD -ports VDD
connect_supply_net VDD_SW -ports VDD_SW
connect_supply_net VSS -ports VSS
set_domain_supply_net PD_TOP -primary_power_net VDD -primary_ground_net VSS
set_domain_supply_net PD_SWITCHED -primary_power_net VDD_SW -primary_ground_net VSS

# POWER STATES
add_port_state VDD -state {ON 0.7}
add_port_state VDD_SW -state {ON 0.7} -state {OFF off}
add_port_state VSS -state {GND 0}
create_pst hvn_states -supplies {VDD VDD_SW VSS}
add_pst_state all_on -pst hvn_states -state {ON ON GND}
add_pst_state lanes_off -pst hvn_states -state {ON OFF GND}

# ISOLATION
# Every output of u_switched is clamped to 0 in the parent, on the always-on
# rail. The clamps already stand in the netlist as the AND2 cells of the
# hvn_clamp groups (u_clamp_ready, u_clamp_map, u_clamp_merger,
# u_clamp_control, u_clamp_scan), so these strategies describe them and no
# tool inserts cells of its own. Each group is enabled by its own always-on
# register, which samples pc_sw_iso and reads 0 while the lanes are isolated.
# The map and merger groups have several such registers, one for each slice
# of 8 or 32 clamps. They are copies of the same control, and each group names
# its first one. The scan group clamps the three switched chains, which leave
# the block on scan_out[15:13]. The always-on chains on scan_out[12:0] never
# enter the partition and have no strategy.
set isolation_groups {
  ready   0 {u_switched/in_ready}
  map     1 {u_switched/map_byte}
  merger  3 {u_switched/take u_switched/take_last u_switched/nrm_valid u_switched/nrm_data u_switched/nrm_sid
             u_switched/nrm_last u_switched/nrm_none u_switched/vrd_valid u_switched/vrd_sid u_switched/vrd_match
             u_switched/vrd_flags u_switched/vrd_record}
  control 9 {u_switched/drained u_switched/busy}
  scan    10 {u_switched/scan_out}
}
foreach {group index ports} $isolation_groups {
  set_isolation iso_$group -domain PD_SWITCHED -applies_to outputs -elements $ports \
    -clamp_value 0 -location parent -isolation_power_net VDD -isolation_ground_net VSS \
    -isolation_signal clamp_enable\[$index\] -isolation_sense low
  use_interface_cell clamp_$group -domain PD_SWITCHED -strategy iso_$group -lib_cells {AND2x2_ASAP7_75t_R}
}
