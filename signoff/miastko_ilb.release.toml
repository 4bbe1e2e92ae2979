# ==============================================================================
# miastko_ilb.release.toml    design and modes of releases 1.0 and 1.1
# ==============================================================================

design = "design.json"

# ------------------------------------------------------------------------------
# Modes
# ------------------------------------------------------------------------------

[[mode]]
name = "func"
sdc  = ["constraints/func.sdc"]

[[mode]]
name = "shift"
sdc  = ["constraints/shift.sdc"]
