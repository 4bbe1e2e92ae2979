# expect: over 32 ps, latest u_tracker.s2_addr[0]$_DFFE_PP_/CLK
# check: clock_tree
# ==============================================================================
# clock_tree_spread_late_register.tcl    one tracker register behind a buffer
# ==============================================================================

# The register sits at about the core's mean arrival, so one buffer makes it
# the latest register by about 28 ps at SS while the skew with the macro pins
# stays within its limit.
set pin [get_pins {u_tracker.s2_addr\[0\]$_DFFE_PP_/CLK}]
if {$pin eq {}} {
    error "no register u_tracker.s2_addr\[0\]"
}
insert_buffer -buffer_cell BUFx2_ASAP7_75t_R -load_pins $pin -buffer_name late_register -net_name late_register_net
