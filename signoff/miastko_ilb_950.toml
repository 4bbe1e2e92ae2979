# ==============================================================================
# miastko_ilb_950.toml    sign-off of layout r7 at 950 MHz
# ==============================================================================

include = ["signoff/miastko_ilb_950.limits.toml", "signoff/power_sources.toml", "signoff/miastko_ilb.common.toml",
           "signoff/miastko_ilb.workload.toml", "signoff/miastko_ilb.layout.toml"]

design = "designs/miastko_ilb_950.json"

# ------------------------------------------------------------------------------
# Modes
# ------------------------------------------------------------------------------

[[mode]]
name = "func"
sdc  = ["constraints/func.sdc"]
vars = { CORE_PERIOD_PS = "1052.63" }

[[mode]]
name = "shift"
sdc  = ["constraints/shift.sdc"]
vars = { CORE_PERIOD_PS = "1052.63" }
