# CORNERS
# From the clock tree on, setup is repaired at SS and hold at FF in one
# session, so both corners stay loaded.
set repair_corners {ss ff}

proc load_corners {stage} {
  global out_dir level repair_corners
  read_physical
  define_corners {*}$repair_corners
  foreach corner $repair_corners {
    foreach file [liberty_files [string toupper $corner]] {
      read_liberty -corner $corner $file
    }
    if {$level eq "hvn_top"} {
      read_liberty -corner $corner [string map [list CORNER $corner] $::env(PARTITION_LIB)]
    }
  }
  read_db $out_dir/$stage.odb
  read_constraints
}

# Clock wires are estimated on M5, the layer that carries the trunks, in place
# of the platform's mean clock value, which is more than twice as resistive.
proc set_clock_wire {} {
  set_wire_rc -clock -layer M5
}

# Extra options of a step, from the environment.
proc step_args {name} {
  if {[info exists ::env($name)]} {
    return $::env($name)
  }
  return {}
}

proc run_hook {name} {
  if {[info exists ::env($name)] && $::env($name) ne ""} {
    source $::env($name)
  }
}

proc report_corner_slack {file title} {
  set report [open $file a]
  puts $report "== $title"
  puts $report [format "== setup ss: worst %.1f ps, tns %.1f ps" \
    [worst_slack -max -corner ss] [total_negative_slack -max -corner ss]]
  puts $report [format "== hold ff: worst %.1f ps, tns %.1f ps" \
    [worst_slack -min -corner ff] [total_negative_slack -min -corner ff]]
  close $report
}

# Extracted wires reach the timer through a SPEF file, the one way that every
# timer here takes them.
proc extract_to {spef} {
  global platform_dir
  extract_parasitics -ext_model_file $platform_dir/rcx_patterns.rules
  write_spef $spef
  read_spef $spef
}
