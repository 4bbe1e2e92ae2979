# ==============================================================================
# feed_points.tcl    parent-grid feed points of the routed grid
# ==============================================================================

read_db $::env(HANDOFF_DB)

# The parent feeds the top straps of the grid, on whichever layer they lie.
set top_level 0
foreach swire [[[ord::get_db_block] findNet VDD] getSWires] {
    foreach wire [$swire getWires] {
        if {[$wire isVia]} { continue }
        set layer [$wire getTechLayer]
        if {[$layer getRoutingLevel] > $top_level} {
            set top_level [$layer getRoutingLevel]
            set ::env(FEED_LAYER) [$layer getName]
        }
    }
}

source [file join [file dirname [info script]] .. power_sources.tcl]
