# ==============================================================================
# ports.sdc    port loads, drivers and budgets by interface
# ==============================================================================
# The mode file sets mesh_clock, link01_clock, link23_clock and ring_port_clock
# to the clock that times each interface in that mode.

# ------------------------------------------------------------------------------
# Loads and drivers
# ------------------------------------------------------------------------------

set_load 5.0 [all_outputs]
set_driving_cell -lib_cell BUFx2_ASAP7_75t_R -pin Y [all_inputs]

source /opt/signoff/sdc.tcl

# ------------------------------------------------------------------------------
# Request and response, north edge
# ------------------------------------------------------------------------------

set outside [at_mean_arrival $mesh_clock]
set mesh_inputs  [get_ports -filter "direction == input"  {req_* rsp_*}]
set mesh_outputs [get_ports -filter "direction == output" {req_* rsp_*}]
set_input_delay  {*}$outside -max 470.0 $mesh_inputs
set_input_delay  {*}$outside -min   0.0 $mesh_inputs
set_output_delay {*}$outside -max 470.0 $mesh_outputs
set_output_delay {*}$outside -min   0.0 $mesh_outputs

# ------------------------------------------------------------------------------
# Links, south edge: 0 and 1 on phy0_clk, 2 and 3 on phy1_clk
# ------------------------------------------------------------------------------

foreach {clock links} [list $link01_clock {lnk0_* lnk1_*} $link23_clock {lnk2_* lnk3_*}] {
    set outside [at_mean_arrival $clock]
    set link_inputs  [get_ports -filter "direction == input"  $links]
    set link_outputs [get_ports -filter "direction == output" $links]
    set_input_delay  {*}$outside -max 500.0 $link_inputs
    set_input_delay  {*}$outside -min   0.0 $link_inputs
    set_output_delay {*}$outside -max 500.0 $link_outputs
    set_output_delay {*}$outside -min   0.0 $link_outputs
}

# ------------------------------------------------------------------------------
# Register ring, west edge
# ------------------------------------------------------------------------------

set outside [at_mean_arrival $ring_port_clock]
set_input_delay  {*}$outside -max 5000.0 [get_ports ring_in_*]
set_input_delay  {*}$outside -min    0.0 [get_ports ring_in_*]
set_output_delay {*}$outside -max 5000.0 [get_ports ring_out_*]
set_output_delay {*}$outside -min    0.0 [get_ports ring_out_*]

# ------------------------------------------------------------------------------
# Resets
# ------------------------------------------------------------------------------

set reset_ports [get_ports {core_rst_n phy0_rst_n phy1_rst_n ring_rst_n}]

# A zero delay on the pin's own domain clock makes it a start point for the bound below.
set_input_delay -clock $mesh_clock      0.0 [get_ports core_rst_n]
set_input_delay -clock $link01_clock    0.0 [get_ports phy0_rst_n]
set_input_delay -clock $link23_clock    0.0 [get_ports phy1_rst_n]
set_input_delay -clock $ring_port_clock 0.0 [get_ports ring_rst_n]

# Each reset pin is asynchronous and only enters two-flop synchronizers. The bound
# of one PHY period keeps the wire to every first stage short.
set_max_delay -ignore_clock_latency 1000.0 -from $reset_ports
# An asynchronous pin has no hold relation to any clock.
set_false_path -hold -from $reset_ports
