# MODE
set mode func
if {[info exists ::env(HVN_MODE)]} {
    set mode $::env(HVN_MODE)
}
if {$mode ni {func shift}} {
    error "HVN_MODE is $mode, not func or shift"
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
} else {
    # scan_en is 0 in operation, as the top holds it.
    set_case_analysis 0 [get_ports scan_en]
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

# NEIGHBOURS
# Timing views are written without the driving cell, which would otherwise enter every arc of the view.
if {![info exists ::env(HVN_FOR_VIEWS)]} {
    set_driving_cell -lib_cell BUFx4_ASAP7_75t_R -pin Y [all_inputs]
}
# Each output drives one clamp or one port buffer in the top, within about 20 um.
set_load 4 [all_outputs]

# PORT BUDGETS
source /opt/signoff/sdc.tcl
set outside [at_mean_arrival clk]

proc budget_ports {outside direction max ports {min 0}} {
    if {$direction eq "input"} {
        set_input_delay {*}$outside -max $max $ports
        set_input_delay {*}$outside -min $min $ports
    } else {
        set_output_delay {*}$outside -max $max $ports
        set_output_delay {*}$outside -min 0 $ports
    }
}

set inputs [all_inputs -no_clocks]
set outputs [all_outputs]
if {$mode eq "shift"} {
    # The class input keeps its 50 ps minimum here too, for the same read tree in the top.
    set class_in [get_ports map_class*]
    budget_ports $outside input 2000 [delete_from_list $inputs $class_in]
    budget_ports $outside input 2000 $class_in 50
    budget_ports $outside output 2000 $outputs
} else {
    # Decoder ports pass straight from the west pins, through the top's port buffers (in) or clamps (out).
    set decoder_in [get_ports {in_valid* in_data* in_sid* in_last*}]
    set decoder_out [get_ports in_ready*]
    budget_ports $outside input 580 $decoder_in
    budget_ports $outside output 600 $decoder_out

    # Class lookup keeps 80 ps to the pin and 150 ps from it, each with 5% derate and the uncertainty.
    set class_out [get_ports map_byte*]
    set class_in [get_ports map_class*]
    budget_ports $outside output 692 $class_out
    # The class comes back through a clamp and the map's read tree in the top, which take at least
    # 50 ps even at FF. A minimum of 0 would have hold repair pad the select registers and eat setup.
    budget_ports $outside input 618 $class_in 50

    # Rule records leave straight from the record macros, whose clock-to-output takes 240 ps of the cycle.
    set record_out [get_ports vrd_record*]
    budget_ports $outside output 400 $record_out

    set scan_in [get_ports {scan_en scan_in*}]
    set scan_out [get_ports scan_out*]
    budget_ports $outside input 500 $scan_in
    budget_ports $outside output 500 $scan_out

    # Register to register through the top: merger, configuration decoder and reset tree.
    set other_in $inputs
    foreach port [concat $decoder_in $class_in $scan_in] {
        set other_in [delete_from_list $other_in $port]
    }
    set other_out $outputs
    foreach port [concat $decoder_out $class_out $record_out $scan_out] {
        set other_out [delete_from_list $other_out $port]
    }
    budget_ports $outside input 400 $other_in
    budget_ports $outside output 560 $other_out
}
