source [file join [file dirname [info script]] common.tcl]

# ONE MODE AND CORNER
# One corner a session: with several loaded, the fast view would take the
# slow clock-to-output and hide hold at the chip.
set corner $::env(CORNER)
set mode $::env(HVN_MODE)
set handoff_dir $::env(HANDOFF_DIR)
set work_dir $::env(HANDOFF_WORK)
set name ${level}_${mode}_[string tolower $corner]
file mkdir $work_dir

read_physical
read_libraries $corner
read_db $::env(HANDOFF_ODB)
set ::clock_tree_built 1

# The views are written without the board's driving cell, which would else
# count into every arc and again at the chip, where the real driver is timed.
set source_file [open $::env(SDC)]
set constraints [regsub -all -line {^\s*set_driving_cell\s.*$} [read $source_file] ""]
close $source_file
set views_sdc $work_dir/${name}_views.sdc
set views_file [open $views_sdc w]
puts -nonewline $views_file $constraints
close $views_file
read_sdc $views_sdc
source $platform_dir/setRC.tcl
read_spef $::env(SPEF)
set_propagated_clock [all_clocks]

# TIMING MODEL
# The model is written as the timer gives it, and its derates are added
# afterwards.
if {[info exists ::env(VIEWS_TCL)] && $::env(VIEWS_TCL) ne ""} {
  source $::env(VIEWS_TCL)
}
write_timing_model -library_name $name $work_dir/${name}_model.lib

# LAYOUT ABSTRACT
# The supplies have no ports in the database. Each M9 strap of a supply net
# becomes a pin of its net here, in this session only, since the chip's bumps
# land on those straps.
if {$::env(WRITE_LEF) eq "1"} {
  set block [ord::get_db_block]
  set bump_layer [[$block getTech] findLayer M9]
  foreach {net_name type} {VDD POWER VDD_SW POWER VSS GROUND} {
    set net [$block findNet $net_name]
    set port [odb::dbBTerm_create $net $net_name]
    $port setIoType INOUT
    $port setSigType $type
    $net setSpecial
    set straps 0
    foreach swire [$net getSWires] {
      foreach box [$swire getWires] {
        if {[$box isVia] || [$box getTechLayer] ne $bump_layer} {
          continue
        }
        set pin [odb::dbBPin_create $port]
        odb::dbBox_create $pin $bump_layer [$box xMin] [$box yMin] [$box xMax] [$box yMax]
        $pin setPlacementStatus FIRM
        incr straps
      }
    }
    puts "handoff: $net_name $straps pins on M9"
    if {$straps == 0} {
      error "no M9 strap on $net_name"
    }
  }
  write_abstract_lef -bloat_occupied_layers $handoff_dir/$level.lef
}
