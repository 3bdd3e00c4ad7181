set top $::env(SYNTH_TOP)
set out $::env(SYNTH_OUT)
set_thread_count $::env(SYNTH_THREADS)

# LIBRARIES
read_liberty {*}$::env(SYNTH_LIBS)
read_liberty {*}$::env(SYNTH_MACRO_LIBS)
if {$::env(SYNTH_VIEW) ne ""} {
    read_liberty $::env(SYNTH_VIEW)
}
set_dont_use $::env(SYNTH_DONT_USE)
read_lef {*}$::env(SYNTH_LEFS)

# DESIGN
set blackboxes {}
foreach module $::env(SYNTH_BLACKBOX) {
    lappend blackboxes -blackbox $module
}
read_rtl -top $top {*}$blackboxes {*}$::env(SYNTH_RTL)

# Units stay apart for the cell count by unit, with logic optimised across their borders.
set_keep_hierarchy -all -across

# Registers keep their names and stored polarity, also where they are constant or equal to others,
# so that the sign-off's RTL check and the equivalence check can pair them.
set_design_rules -same_polarity
set_register_policy keep
set_keep_registers

# CONSTRAINTS
foreach constraints $::env(SYNTH_SDC) {
    read_sdc -read_dir /opt/signoff $constraints
}

# Port budgets count from the registers' mean clock arrival, so the tree's depth is left out here.
set_clock_latency 0 [get_clocks clk]

# BUILD
synthesize -stages $out/stages

# REPORTS
report_results > $out/results.txt
report_cell_usage > $out/cells_by_unit.txt
report_cell_usage -flat > $out/cells.txt
report_estimate -path_count 4 > $out/estimate.txt
report_checks -path_count 20 > $out/paths.txt
report_check_types > $out/electrical.txt
write_register_record -flat $out/registers.tsv

write_netlist -flat -paths $out/netlist.v
