# ROUTED REPAIR
# Setup at SS and hold at FF on extracted wires, each round routed again and
# kept only if it wins.
# The partition keeps a few picoseconds in hand at both corners: the sign-off
# extracts its own wires and picks its reference register one corner at a
# time, and the top reads hold inside it some 5 ps worse than it alone.
if {$::level eq "hvn_switched"} {
  repair_routed_timing -rounds 3 -setup_margin 6 -hold_margin 6 -hold_args [list -setup_margin 10] \
    -extract_args [list -ext_model_file $::platform_dir/rcx_patterns.rules]
} else {
  # The top's last misses are a few ps on its gate enables and port paths,
  # where small gains count, so it aims 6 ps past zero with a fourth round.
  repair_routed_timing -rounds 4 -setup_margin 6 -hold_margin 5 -all_gains \
    -extract_args [list -ext_model_file $::platform_dir/rcx_patterns.rules]
}

# LAST MARKERS
set left [finish_route]
puts "post route: $left router markers left"
