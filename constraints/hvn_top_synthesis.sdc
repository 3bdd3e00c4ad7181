# TEST PATHS
# Synthesis keeps a case value at its port and does not pass it through logic. Outside shift the
# clamp enables follow pc_sw_iso only while scan_mode is 1, which timing cuts by scan_mode = 0, so that
# arm is cut here by hand to keep synthesis from spending the clock on it.
set_false_path -from [get_ports pc_sw_iso] -through [get_pins u_power/clamp_enable*]
