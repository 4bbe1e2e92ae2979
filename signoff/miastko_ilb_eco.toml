# ==============================================================================
# miastko_ilb_eco.toml    sign-off of the supply-via change on layout r5
# ==============================================================================

include = ["signoff/miastko_ilb.limits.toml", "signoff/power_sources.toml", "signoff/miastko_ilb.common.toml",
           "signoff/miastko_ilb.release.toml"]

# Layout r5 with the metal-only change of release 1.1
[vars]
backend = "build/backend"

[files]
synth = "build/synth/miastko_ilb.v"
def   = "$backend/miastko_ilb_eco.def"
gds   = "$backend/miastko_ilb_eco.gds"

# ------------------------------------------------------------------------------
# Frozen base layers
# ------------------------------------------------------------------------------

[frozen]
start  = "$backend/miastko_ilb.def"
keep   = ["ports", "netlist", "clock_tree", "placement", "base_layers", "pins", "pin_order", "outline"]
reason = "release 1.1 joins the macro supply bars and the rails beside the count macros to the grid on metal and via layers alone, so a parent that holds release 1.0 keeps every cell, port, pin and the clock tree"

# ------------------------------------------------------------------------------
# Targets of the change
# ------------------------------------------------------------------------------

# No cell may change. The nets rerouted are those in the way of the new metal
# and the neighbours that the router moved to make room.
[[goal]]
figure = "cells_added"
max    = 0

[[goal]]
figure = "cells_removed"
max    = 0

[[goal]]
figure = "cells_resized"
max    = 0

[[goal]]
figure = "cells_moved"
max    = 0

[[goal]]
figure = "nets_rerouted"
max    = 200
