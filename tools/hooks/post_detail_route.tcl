# ROUTED REPAIR
# Setup at SS and hold at FF on extracted wires, each round routed again and
# kept only if it wins.
repair_routed_timing -rounds 3 -setup_margin 0 -hold_margin 5 \
  -extract_args [list -ext_model_file $::platform_dir/rcx_patterns.rules]

# LAST MARKERS
set left [finish_route]
puts "post route: $left router markers left"
