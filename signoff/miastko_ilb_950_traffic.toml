# ==============================================================================
# miastko_ilb_950_traffic.toml    power of a second bench run at 950 MHz
# ==============================================================================

# The workload chooses the clock gates in synthesis and scores them in the
# power check. This configuration scores them on random traffic instead, run
# with --only power beside the whole sign-off of miastko_ilb_950.toml.
include = ["signoff/miastko_ilb_950.limits.toml", "signoff/power_sources.toml", "signoff/miastko_ilb.common.toml",
           "signoff/miastko_ilb.layout.toml"]

design = "designs/miastko_ilb_950.json"

[[mode]]
name = "func"
sdc  = ["constraints/func.sdc"]
vars = { CORE_PERIOD_PS = "1052.63" }

[[mode]]
name = "shift"
sdc  = ["constraints/shift.sdc"]
vars = { CORE_PERIOD_PS = "1052.63" }

# Random reads and writes over all links, from the end of configuration to
# the last requests, well inside the run's 82 us
[power]
mode     = "func"
workload = "test=traffic,seed=2,requests=6000"
from_ns  = 2000
to_ns    = 70000
