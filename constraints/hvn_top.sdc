# MODE
set mode func
if {[info exists ::env(HVN_MODE)]} {
    set mode $::env(HVN_MODE)
}
if {$mode ni {func func_off shift}} {
    error "HVN_MODE is $mode, not func, func_off or shift"
}

# CLOCK
if {$mode eq "shift"} {
    set period 5000
} else {
    set period 800
}
create_clock -name clk -period $period [get_ports clk]
set_clock_uncertainty -setup 24 [get_clocks clk]
set_clock_uncertainty -hold 8 [get_clocks clk]

# CASE ANALYSIS
if {$mode eq "shift"} {
    # Shift mode times the scan chains with every scan flop on its scan input.
    set_case_analysis 1 [get_ports scan_en]
}
if {$mode ne "shift"} {
    # scan_mode is held 0 outside test. It only selects the reset synchronizer bypass and the clamp
    # enables straight from pc_sw_iso, which are test paths.
    set_case_analysis 0 [get_ports scan_mode]
    # scan_en is 0 in operation. Shift holds it at 1 too, so its tree to every scan input is
    # timed in no mode, and the tester must let it settle between shift and capture.
    set_case_analysis 0 [get_ports scan_en]
}
if {$mode eq "func_off"} {
    # The switched lanes are off in this mode, and the power controller holds them isolated throughout.
    set_case_analysis 1 [get_ports pc_sw_iso]
}

# DERATES
set_timing_derate -early 0.95 -cell_delay
set_timing_derate -late 1.05 -cell_delay
set_timing_derate -early 0.95 -net_delay
set_timing_derate -late 1.05 -net_delay
# The SRAM views are typical only, so their delays carry an assumed 10% for the corner each way
# and their setup checks 10% more. A lib cell's derate replaces the global one, so the delay
# factors hold the 5% OCV as well (1.10 x 1.05 and 0.90 x 0.95).
foreach macro {fakeram_256x128 fakeram7_256x32 fakeram7_64x21} {
    set_timing_derate -early 0.855 -cell_delay [get_lib_cells $macro/$macro]
    set_timing_derate -late 1.155 -cell_delay [get_lib_cells $macro/$macro]
    set_timing_derate -late 1.10 -cell_check [get_lib_cells $macro/$macro]
}

# BOARD
set_driving_cell -lib_cell BUFx4_ASAP7_75t_R -pin Y [all_inputs]
set_load 10 [all_outputs]

# PORT BUDGETS
source /opt/signoff/sdc.tcl
set outside [at_mean_arrival clk]

set ports [dict create \
    decoder dec* \
    policy pe* \
    power pc_sw_i* \
    scan scan_*]

if {$mode eq "shift"} {
    set budget [dict create decoder 2000 policy 2000 power 2000 scan 2000]
} else {
    set budget [dict create decoder 520 policy 360 power 400 scan 400]
}
dict for {group pattern} $ports {
    set group_in [get_ports -filter "direction == input" $pattern]
    set group_out [get_ports -filter "direction == output" $pattern]
    set_input_delay {*}$outside -max [dict get $budget $group] $group_in
    set_input_delay {*}$outside -min 0 $group_in
    if {[llength $group_out]} {
        set_output_delay {*}$outside -max [dict get $budget $group] $group_out
        set_output_delay {*}$outside -min 0 $group_out
    }
}

# ASYNCHRONOUS RESETS
set resets [get_ports {rst_n pc_sw_rst_n}]
if {$mode eq "shift"} {
    # Both resets are held inactive while the chains shift.
    set_case_analysis 1 $resets
} else {
    # rst_n and pc_sw_rst_n assert without the clock and are released through synchronizers, so they
    # carry a bound of one cycle in place of a port budget, and no hold check.
    set_max_delay 800 -ignore_clock_latency -from $resets
    set_false_path -hold -from $resets
}
