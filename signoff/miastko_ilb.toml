# ==============================================================================
# miastko_ilb.toml    sign-off configuration of the interleave bridge
# ==============================================================================

include = ["signoff/miastko_ilb.limits.toml", "signoff/power_sources.toml", "signoff/miastko_ilb.common.toml",
           "signoff/miastko_ilb.release.toml"]

# Layout r5, the routed database of release 1.0
[vars]
backend = "build/backend"

[files]
synth = "build/synth/miastko_ilb.v"
def   = "$backend/miastko_ilb.def"
gds   = "$backend/miastko_ilb.gds"
