source [file join [file dirname [info script]] common.tcl]
read_physical
read_def $out_dir/$::env(STAGE).def

# VIA RESISTANCE
# The technology LEF gives the cut layers no resistance, so vias would count
# as shorts. These are the platform's values per cut, and V9 takes V8's.
set cut_ohms {V1 17.2 V2 17.2 V3 17.2 V4 11.8 V5 11.8 V6 8.2 V7 8.2 V8 6.3 V9 6.3}
dict for {layer ohms} $cut_ohms {
  [[ord::get_db_tech] findLayer $layer] setResistance $ohms
}

# EXTRACTION
# ASAP7 has one set of rules, so every corner reads this one file.
define_process_corner -ext_model_index 0 rules
extract_parasitics -ext_model_file $platform_dir/rcx_patterns.rules
write_spef $::env(SPEF)
