# PLATFORM
set platform_dir $::env(PLATFORM_DIR)
set level $::env(LEVEL)
set out_dir $::env(OUT_DIR)
set flow_dir [file dirname [file normalize [info script]]]

set bank_master fakeram_256x128
set record_master fakeram7_256x32
set context_master fakeram7_64x21
set macro_masters [list $bank_master $record_master $context_master]

# Cell flavours in use, and the sign-off corners.
set flavours {R L SL}
set flavour_lib_tags {R RVT L LVT SL SLVT}

# ROUTING LAYERS
set signal_top_layer(hvn_switched) M6
set signal_top_layer(hvn_top) M7
set supply_top_layer(hvn_switched) M6
set supply_top_layer(hvn_top) M9

# M5 STRAPS
# A pair of VDD and VSS straps every pitch, from the core's west edge. The
# lane template keeps macro edges clear of them.
set m5_width 0.12
set m5_spacing 0.072
set m5_pitch 2.7
set m5_offset 0.3

# REPAIR CELLS
# Scan flops may change size and threshold. Plain flops, clock gates and
# latches stay out, so that no register leaves its chain.
set repair_dont_use {*x1p*_ASAP7* *xp33_ASAP7* ICG* DFF* DHL* DLL* TIE*}

proc read_physical {} {
  global platform_dir flavours macro_masters level
  read_lef $platform_dir/lef/asap7_tech_1x_201209.lef
  foreach flavour $flavours {
    read_lef $platform_dir/lef/asap7sc7p5t_28_${flavour}_1x_220121a.lef
  }
  foreach master $macro_masters {
    read_lef $platform_dir/lef/$master.lef
  }
  if {$level eq "hvn_top"} {
    read_lef $::env(PARTITION_LEF)
  }
}

proc liberty_files {corner} {
  global platform_dir flavour_lib_tags macro_masters
  set lib_dir $platform_dir/lib/NLDM
  set files {}
  foreach {flavour tag} $flavour_lib_tags {
    lappend files $lib_dir/asap7sc7p5t_AO_${tag}_${corner}_nldm_211120.lib.gz
    lappend files $lib_dir/asap7sc7p5t_INVBUF_${tag}_${corner}_nldm_220122.lib.gz
    lappend files $lib_dir/asap7sc7p5t_OA_${tag}_${corner}_nldm_211120.lib.gz
    lappend files $lib_dir/asap7sc7p5t_SIMPLE_${tag}_${corner}_nldm_211120.lib.gz
    lappend files $lib_dir/asap7sc7p5t_SEQ_${tag}_${corner}_nldm_220123.lib
  }
  # The memories have a typical view only, derated in the constraints.
  foreach master $macro_masters {
    lappend files $lib_dir/$master.lib
  }
  return $files
}

proc read_libraries {corner} {
  global level
  foreach file [liberty_files $corner] {
    read_liberty $file
  }
  if {$level eq "hvn_top"} {
    read_liberty [string map [list CORNER [string tolower $corner]] $::env(PARTITION_LIB)]
  }
}

proc read_constraints {} {
  global platform_dir
  read_sdc $::env(SDC)
  source $platform_dir/setRC.tcl
  # M8 and M9 carry no signals, but the grid analysis needs their resistance.
  set_layer_rc -layer M8 -resistance 8.4e-3 -capacitance 0.1
  set_layer_rc -layer M9 -resistance 8.9e-3 -capacitance 0.1
}

proc load_stage {stage} {
  global out_dir
  read_physical
  read_libraries SS
  read_db $out_dir/$stage.odb
  read_constraints
}

# The nets from the partition's outputs to their clamps carry no buffer: a
# buffer there is always on and floats while the partition is off. Repair
# must leave them alone at every stage.
proc hold_clamp_inputs {} {
  global level
  if {$level ne "hvn_top"} {
    return 0
  }
  set partition [[ord::get_db_block] findInst $::env(PARTITION_INSTANCE)]
  set held 0
  foreach iterm [$partition getITerms] {
    set net [$iterm getNet]
    if {[$iterm isOutputSignal] && $net ne "NULL"} {
      $net setDoNotTouch 1
      incr held
    }
  }
  return $held
}

proc repair_settings {} {
  global repair_dont_use
  set_dont_use $repair_dont_use
  if {[info exists ::env(REPAIR_TCL)] && $::env(REPAIR_TCL) ne ""} {
    source $::env(REPAIR_TCL)
  }
  puts "repair: [hold_clamp_inputs] partition output nets held"
}

# A routed stage as the sign-off times it, one corner a session. The SDC is
# read behind the parasitics, because its port budgets count from the
# register nearest the mean clock arrival, which only extracted wires place
# right. The SPEF is read again behind it, since the timer keeps the reduced
# nets of the arrival search.
proc load_routed_timing {stage spef corner} {
  global out_dir
  read_physical
  read_libraries $corner
  read_def $out_dir/$stage.def
  read_spef $spef
  set ::clock_tree_built 1
  read_constraints
  set_propagated_clock [all_clocks]
  read_spef $spef
}

proc save_stage {stage} {
  global out_dir
  write_db $out_dir/$stage.odb
  write_def $out_dir/$stage.def
}

# Name of a database object as a timer pattern: escapes dropped, brackets
# taken literally.
proc sta_name {name} {
  return [string map {\[ \\[ \] \\]} [string map {\\ ""} $name]]
}

proc um {value} {
  return [ord::microns_to_dbu $value]
}

proc dbu {value} {
  return [ord::dbu_to_microns $value]
}

proc snap_up {value step} {
  return [expr {ceil($value / $step - 1e-9) * $step}]
}

proc snap_down {value step} {
  return [expr {floor($value / $step + 1e-9) * $step}]
}

# Path of an instance without its last component, for either separator.
proc parent_path {name} {
  set parts [split [string map {\\ ""} $name] "./"]
  return [join [lrange $parts 0 end-1] "."]
}

proc instances_of {master_name} {
  set found {}
  foreach inst [[ord::get_db_block] getInsts] {
    if {[[$inst getMaster] getName] eq $master_name} {
      lappend found $inst
    }
  }
  return [lsort -command compare_inst_names $found]
}

proc compare_inst_names {a b} {
  return [expr {[lsort -dictionary [list [$a getName] [$b getName]]] eq [list [$a getName] [$b getName]] ? -1 : 1}]
}
