# ==============================================================================
# func.sdc    functional mode
# ==============================================================================

source constraints/clocks_func.sdc

# ------------------------------------------------------------------------------
# Mode
# ------------------------------------------------------------------------------

# scan_mode low selects the functional clock at each root mux and leaves every
# root gate to its enable; it changes only while all resets are asserted.
set_case_analysis 0 [get_ports scan_mode]
# scan_en low keeps every scan flop on its functional data input.
set_case_analysis 0 [get_ports scan_en]
# scan_clk is deselected at every root mux, so its value reaches no register.
set_case_analysis 0 [get_ports scan_clk]

source constraints/derates.sdc

# ------------------------------------------------------------------------------
# Ports and crossings
# ------------------------------------------------------------------------------

set mesh_clock      core_clk
set link01_clock    phy0_clk
set link23_clock    phy1_clk
set ring_port_clock ring_clk
source constraints/ports.sdc

source constraints/crossings.sdc

# ------------------------------------------------------------------------------
# Scan ports
# ------------------------------------------------------------------------------

# Chains 0 to 4 lie in the core domain and chains 5, 6 and 7 in phy0, phy1 and
# ring, so each chain's pins are timed against the clock of its own flops.
foreach {chain clock budget} {
    0 core_clk  500.0
    1 core_clk  500.0
    2 core_clk  500.0
    3 core_clk  500.0
    4 core_clk  500.0
    5 phy0_clk  500.0
    6 phy1_clk  500.0
    7 ring_clk 5000.0
} {
    set outside [at_mean_arrival $clock]
    set_input_delay  {*}$outside -max $budget [get_ports scan_in[$chain]]
    set_input_delay  {*}$outside -min 0.0     [get_ports scan_in[$chain]]
    set_output_delay {*}$outside -max $budget [get_ports scan_out[$chain]]
    set_output_delay {*}$outside -min 0.0     [get_ports scan_out[$chain]]
}
