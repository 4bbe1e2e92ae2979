# ==============================================================================
# shift.sdc    scan shift mode
# ==============================================================================

source constraints/clocks_shift.sdc

# ------------------------------------------------------------------------------
# Mode
# ------------------------------------------------------------------------------

# scan_mode high passes scan_clk through the four root muxes and holds every
# root gate open; it changes only while all resets are asserted.
set_case_analysis 1 [get_ports scan_mode]
# scan_en high selects the scan input of every scan flop, so the chains shift.
set_case_analysis 1 [get_ports scan_en]
# The functional clocks are deselected at every root mux, so their values reach no register.
set_case_analysis 0 [get_ports {core_clk phy0_clk phy1_clk ring_clk}]

source constraints/derates.sdc

# ------------------------------------------------------------------------------
# Ports
# ------------------------------------------------------------------------------

# Every register runs on scan_clk, so each interface keeps its budget against it.
set mesh_clock      scan_clk
set link01_clock    scan_clk
set link23_clock    scan_clk
set ring_port_clock scan_clk
source constraints/ports.sdc

# Scan chains, west edge
set tester [at_mean_arrival scan_clk]
set_input_delay  {*}$tester -max 2000.0 [get_ports scan_in*]
set_input_delay  {*}$tester -min    0.0 [get_ports scan_in*]
set_output_delay {*}$tester -max 2000.0 [get_ports scan_out*]
set_output_delay {*}$tester -min    0.0 [get_ports scan_out*]
