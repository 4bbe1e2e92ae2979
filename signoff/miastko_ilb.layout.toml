# ==============================================================================
# miastko_ilb.layout.toml    layout r7 and its frozen interface
# ==============================================================================

[vars]
backend = "build/backend"

[files]
synth = "build/synth/miastko_ilb.v"
def   = "$backend/miastko_ilb.def"
gds   = "$backend/miastko_ilb.gds"

# ------------------------------------------------------------------------------
# Frozen interface
# ------------------------------------------------------------------------------

# interface_r5c.def holds release 1.2's die area, pins and M7 supply straps,
# written from its layout r5c by flow/interface_def.py.
[frozen]
start  = "signoff/interface_r5c.def"
keep   = ["ports", "pins", "pin_order", "outline"]
reason = "the parent swaps release 2.0 for release 1.2, and release 2.1 for 2.0, without a floorplan change, so every port, pin place, pin order and the outline stay as release 1.2 has them"
