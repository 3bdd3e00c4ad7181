# REPAIR PRICE
# The partition has four times its cell area free, and by default the repair
# stops where a percent of the period costs more than a percent of area.
set_opt_config -area_per_period 20
