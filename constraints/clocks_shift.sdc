# ==============================================================================
# clocks_shift.sdc    scan shift clock
# ==============================================================================

create_clock -name scan_clk -period 10000.00 [get_ports scan_clk]

set_clock_uncertainty -setup 300.0 [get_clocks scan_clk]
set_clock_uncertainty -hold    8.0 [get_clocks scan_clk]

# Ideal until the tree is built; the flow sets ::clock_tree_built before it sources the constraints again.
if {[info exists ::clock_tree_built] && $::clock_tree_built} {
    set_propagated_clock [all_clocks]
}
