# ==============================================================================
# miastko_ilb.toml    sign-off of layout r7 at 850 MHz
# ==============================================================================

include = ["signoff/miastko_ilb.limits.toml", "signoff/power_sources.toml", "signoff/miastko_ilb.common.toml",
           "signoff/miastko_ilb.workload.toml", "signoff/miastko_ilb.layout.toml"]

design = "design.json"

# ------------------------------------------------------------------------------
# Modes
# ------------------------------------------------------------------------------

[[mode]]
name = "func"
sdc  = ["constraints/func.sdc"]
vars = { CORE_PERIOD_PS = "1176.47" }

[[mode]]
name = "shift"
sdc  = ["constraints/shift.sdc"]
vars = { CORE_PERIOD_PS = "1176.47" }
