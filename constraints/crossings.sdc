# ==============================================================================
# crossings.sdc    bounds between the asynchronous functional clocks
# ==============================================================================
# Each bound is the faster period of the pair, so a Gray pointer or a
# handshake bit settles within one cycle of either side. The periods come
# from clocks_func.sdc: the PHY period is the faster of core and PHY at both
# speed grades, and the core period the faster of core and ring.
set core_phy_bound  [expr {min($core_period, $phy_period)}]
set core_ring_bound $core_period

# ------------------------------------------------------------------------------
# Core and PHY clocks
# ------------------------------------------------------------------------------

# TX FIFO words behind their Gray write pointer, and the link enable, synchronized on the PHY side
set_max_delay -ignore_clock_latency $core_phy_bound -from [get_clocks core_clk] -to [get_clocks {phy0_clk phy1_clk}]
# Asynchronous clocks have no hold relation
set_false_path -hold -from [get_clocks core_clk] -to [get_clocks {phy0_clk phy1_clk}]

# Gray read pointers, received-response counts and link state, synchronized in the core
set_max_delay -ignore_clock_latency $core_phy_bound -from [get_clocks {phy0_clk phy1_clk}] -to [get_clocks core_clk]
# Asynchronous clocks have no hold relation
set_false_path -hold -from [get_clocks {phy0_clk phy1_clk}] -to [get_clocks core_clk]

# ------------------------------------------------------------------------------
# Core and ring clocks
# ------------------------------------------------------------------------------

# Mask registers and the update request, held stable across the four-phase handshake
set_max_delay -ignore_clock_latency $core_ring_bound -from [get_clocks ring_clk] -to [get_clocks core_clk]
# Asynchronous clocks have no hold relation
set_false_path -hold -from [get_clocks ring_clk] -to [get_clocks core_clk]

# Status snapshot and the handshake acknowledge back to the ring node
set_max_delay -ignore_clock_latency $core_ring_bound -from [get_clocks core_clk] -to [get_clocks ring_clk]
# Asynchronous clocks have no hold relation
set_false_path -hold -from [get_clocks core_clk] -to [get_clocks ring_clk]

# ------------------------------------------------------------------------------
# Ring and PHY clocks
# ------------------------------------------------------------------------------

# The protocol-error clear, a level that lasts one ring cycle, synchronized on the PHY side
set_max_delay -ignore_clock_latency $phy_period -from [get_clocks ring_clk] -to [get_clocks {phy0_clk phy1_clk}]
# Asynchronous clocks have no hold relation
set_false_path -hold -from [get_clocks ring_clk] -to [get_clocks {phy0_clk phy1_clk}]
