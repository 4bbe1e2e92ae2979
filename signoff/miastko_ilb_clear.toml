# ==============================================================================
# miastko_ilb_clear.toml    sign-off of the protocol-error clear on r5e
# ==============================================================================

include = ["signoff/miastko_ilb.limits.toml", "signoff/power_sources.toml", "signoff/miastko_ilb.common.toml"]

# The patched copy of the RTL and testbench is the design, and its synthesis
# the reference netlist, so equivalence holds the layout to the patched RTL.
design = "build/clear/src/design.json"

# Layout r5e with the protocol-error clear of release 1.2
[vars]
backend = "build/backend"

[files]
synth = "build/clear/synth/miastko_ilb.v"
def   = "$backend/miastko_ilb_clear.def"
gds   = "$backend/miastko_ilb_clear.gds"

# ------------------------------------------------------------------------------
# Modes
# ------------------------------------------------------------------------------

[[mode]]
name = "func"
sdc  = ["constraints/func.sdc", "constraints/error_clear.sdc"]

[[mode]]
name = "shift"
sdc  = ["constraints/shift.sdc"]

# ------------------------------------------------------------------------------
# Clock-domain crossings of the change
# ------------------------------------------------------------------------------

[[crossing]]
scheme = "synchroniser"
from   = ["u_ring_node.error_clear_q"]
reason = "the protocol-error clear, a level that lasts one ring cycle, through two flops on the ungated branch of each PHY root"

# ------------------------------------------------------------------------------
# Frozen layout
# ------------------------------------------------------------------------------

[frozen]
start  = "$backend/miastko_ilb_eco.def"
keep   = ["ports", "pins", "pin_order", "outline", "placement"]
reason = "release 1.2 adds the cells of the protocol-error clear to layout r5e, so a parent that holds release 1.1 keeps every port, pin, the outline and the place of every start cell"

# ------------------------------------------------------------------------------
# Targets of the change
# ------------------------------------------------------------------------------

# From the change's estimate: 47 logic cells, up to 40 buffers and the fillers
# that close the gaps under them, and the nets of the new and changed pins
# with the neighbours that the router moves.
[[goal]]
figure = "cells_added"
max    = 250

[[goal]]
figure = "cells_removed"
max    = 200

[[goal]]
figure = "cells_resized"
max    = 0

[[goal]]
figure = "cells_moved"
max    = 0

[[goal]]
figure = "nets_rerouted"
max    = 300
