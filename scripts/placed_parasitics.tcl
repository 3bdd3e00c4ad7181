source [file join [file dirname [info script]] write_netlist.tcl]

# The estimated wires are written after the netlist's renames, so that both
# files give each net the same name.
foreach file $::env(PLACED_LIBS) {
  read_liberty $file
}
source $::env(PLATFORM_DIR)/setRC.tcl
estimate_parasitics -placement -spef_file $::env(PLACED_SPEF)
