# ==============================================================================
# clocks_func.sdc    functional clocks, all asynchronous to each other
# ==============================================================================

# The speed grade sets the core period, in ps, by the variable CORE_PERIOD_PS:
# 1176.47 at 850 MHz and 1052.63 at 950 MHz. The sign-off configuration of
# each grade gives it to both modes, and the flow to the layout's runs. The
# core's setup uncertainty and the ring-to-core bounds of crossings.sdc follow
# it, so no other figure changes with the grade.
if {![info exists ::env(CORE_PERIOD_PS)] || ![string is double -strict $::env(CORE_PERIOD_PS)]} {
    error "CORE_PERIOD_PS gives no core period in ps"
}
set core_period [expr {double($::env(CORE_PERIOD_PS))}]
set phy_period  1000.0

create_clock -name core_clk -period $core_period [get_ports core_clk]
create_clock -name phy0_clk -period $phy_period  [get_ports phy0_clk]
create_clock -name phy1_clk -period $phy_period  [get_ports phy1_clk]
create_clock -name ring_clk -period 10000.00     [get_ports ring_clk]

# Setup 3% of each period, rounded to 0.1 ps (35.3 and 31.6 ps for the core), hold 8 ps
set_clock_uncertainty -setup [format %.1f [expr {0.03 * $core_period}]] [get_clocks core_clk]
set_clock_uncertainty -setup  30.0 [get_clocks {phy0_clk phy1_clk}]
set_clock_uncertainty -setup 300.0 [get_clocks ring_clk]
set_clock_uncertainty -hold    8.0 [all_clocks]

# Ideal until the tree is built; the flow sets ::clock_tree_built before it sources the constraints again.
if {[info exists ::clock_tree_built] && $::clock_tree_built} {
    set_propagated_clock [all_clocks]
}
