source [file join [file dirname [info script]] common.tcl]
load_stage 3_scan

# SETTINGS
repair_settings
set_routing_layers -signal M2-$signal_top_layer($level) -clock M4-$signal_top_layer($level)
set density $::env(PLACE_DENSITY)

# PORT ANCHORS
# The ingress registers of lanes 0 and 1 stand at their west pins, where the
# decoder's budget leaves too little time to cross the lane. Each reset copy
# stands at the pins of the port group that it gates. Each policy-engine
# ready pin ends on its port's skid valid register, which stands at the pin.
set anchored {}
if {$level eq "hvn_top"} {
  source $flow_dir/lanes.tcl
  set anchored [anchor_port_registers {
    {^g_lane\[0\]\.u_lane\.u_ingress\.} {^dec0_}
    {^g_lane\[1\]\.u_lane\.u_ingress\.} {^dec1_}
    {^u_reset\.g_port\[0\]\.} {^dec[01]_ready$}
    {^u_reset\.(g_port\[1\]|u_switched_sync)\.} {^dec[23]_ready$}
    {^u_reset\.g_port\[2\]\.} {^pe.*_(valid|ready)$}
    {^u_reset\.u_data_sync\.} {^pe.*_(data|sid|last|lane|match|flags)}
    {^u_merger\.u_vrd_skid\.skid_valid} {^pe_vrd_ready$}
    {^u_merger\.g_nrm\[0\]\.u_skid\.skid_valid} {^pe0_nrm_ready$}
    {^u_merger\.g_nrm\[1\]\.u_skid\.skid_valid} {^pe1_nrm_ready$}
    {^u_merger\.g_nrm\[2\]\.u_skid\.skid_valid} {^pe2_nrm_ready$}
    {^u_merger\.g_nrm\[3\]\.u_skid\.skid_valid} {^pe3_nrm_ready$}
  }]
  lappend anchored {*}[anchor_clamps]
}

# FIRST PLACEMENT
global_placement -timing_driven -density $density -skip_io

# CHAINS
source $flow_dir/scan_stitch.tcl
source $flow_dir/spares.tcl

# PLACEMENT WITH CHAINS
global_placement -timing_driven -density $density -incremental
foreach inst $anchored {
  $inst setPlacementStatus PLACED
}
save_stage 4_global_place
