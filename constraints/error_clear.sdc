# ==============================================================================
# error_clear.sdc    protocol-error clear crossing of release 1.2
# ==============================================================================
# Read after func.sdc for the layout with the protocol-error clear.

# ------------------------------------------------------------------------------
# Ring and PHY clocks
# ------------------------------------------------------------------------------

# The clear level lasts one ring cycle and is synchronized on the PHY side,
# so one PHY period bounds it, as for every other crossing.
set_max_delay -ignore_clock_latency 1000.0 -from [get_clocks ring_clk] -to [get_clocks {phy0_clk phy1_clk}]
# Asynchronous clocks have no hold relation
set_false_path -hold -from [get_clocks ring_clk] -to [get_clocks {phy0_clk phy1_clk}]
