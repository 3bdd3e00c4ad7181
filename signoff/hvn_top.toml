include = ["signoff/hvn_top.limits.toml", "signoff/hvn_top_bumps.toml", "signoff/hvn_top_common.toml"]
design = "design.json"

# Power is taken over the workload's traffic window, in which the lanes run at
# the full rate, and not over the table load that precedes it.
[power]
from_ns = "traffic_start_ns"
to_ns = "traffic_end_ns"

# Power goal at SS, an estimate on assumed memory powers
[[goal]]
figure = "power_mw"
max = 160
