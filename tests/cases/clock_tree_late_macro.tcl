# expect: clock tree: FAIL
# check: clock_tree
# ==============================================================================
# clock_tree_late_macro.tcl    one macro clock pin behind six buffers
# ==============================================================================

set block [ord::get_db_block]
foreach inst [$block getInsts] {
    if {[[$inst getMaster] isBlock]} { break }
}
foreach pin [get_pins -of_objects [get_cells [$inst getName]]] {
    if {[get_property $pin is_clock]} { break }
}
for {set stage 0} {$stage < 6} {incr stage} {
    insert_buffer -buffer_cell BUFx2_ASAP7_75t_R -load_pins $pin -buffer_name late_clock -net_name late_clock_net
}
