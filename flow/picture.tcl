source [file join [file dirname [info script]] common.tcl]

read_physical
read_def $::env(PICTURE_DEF)

# The grid would hide the cells: drop it from this session's copy.
foreach net [[ord::get_db_block] getNets] {
  if {[$net getSigType] in {POWER GROUND}} {
    foreach swire [$net getSWires] {
      odb::dbSWire_destroy $swire
    }
  }
}
save_image -width $::env(PICTURE_WIDTH) $::env(PICTURE)
