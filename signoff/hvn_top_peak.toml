include = ["signoff/hvn_top.limits.toml", "signoff/hvn_top_bumps.toml", "signoff/hvn_top_common.toml"]
design = "design.json"

# IR drop at the heaviest memory clock activity of the bench, run with --only power,ir.
# The window is the phase of test=stream_switch in which every lane switches streams
# (1400 cycles). The run prints no figure for it, but the bench seeds each run from its
# name, so the phase starts at the same time in every build.
[power]
workload = "test=stream_switch"
from_ns = 3504
to_ns = 4624
