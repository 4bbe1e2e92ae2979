# expect: core_clk mean arrival
# ==============================================================================
# clock_mean_late_root.tcl    one weak buffer after the core root gate
# ==============================================================================

set root_net [get_nets -of_objects [get_pins u_core_root.u_clock_gate.u_icg/GCLK]]
set loads    [get_pins -of_objects $root_net -filter "direction == input"]
if {$loads eq {}} {
    error "the core root gate drives no pin"
}
insert_buffer -buffer_cell BUFx2_ASAP7_75t_R -load_pins $loads -buffer_name late_root -net_name late_root_net
