# ==============================================================================
# miastko_ilb.workload.toml    run and window of the power check
# ==============================================================================

# The power check runs the workload by default; the idle figure comes from
# the idle run over its quiet window (make idle-power). The parent grid's
# feed points are in power_sources.toml, one every 24 um on the M7 straps of
# each net.
[vars]
workload   = "test=workload,requests=4096"
power_from = "load_start_ns"
power_to   = "load_end_ns"

[power]
mode     = "func"
workload = "$workload"
from_ns  = "$power_from"
to_ns    = "$power_to"
