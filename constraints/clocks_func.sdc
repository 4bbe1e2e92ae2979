# ==============================================================================
# clocks_func.sdc    functional clocks, all asynchronous to each other
# ==============================================================================

create_clock -name core_clk -period  1176.47 [get_ports core_clk]
create_clock -name phy0_clk -period  1000.00 [get_ports phy0_clk]
create_clock -name phy1_clk -period  1000.00 [get_ports phy1_clk]
create_clock -name ring_clk -period 10000.00 [get_ports ring_clk]

# Setup 3% of each period, hold 8 ps
set_clock_uncertainty -setup  35.3 [get_clocks core_clk]
set_clock_uncertainty -setup  30.0 [get_clocks {phy0_clk phy1_clk}]
set_clock_uncertainty -setup 300.0 [get_clocks ring_clk]
set_clock_uncertainty -hold    8.0 [all_clocks]

# Ideal until the tree is built; the flow sets ::clock_tree_built before it sources the constraints again.
if {[info exists ::clock_tree_built] && $::clock_tree_built} {
    set_propagated_clock [all_clocks]
}
