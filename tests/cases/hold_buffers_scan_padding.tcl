# expect: hold buffers: FAIL
# check: hold_buffers
# ==============================================================================
# hold_buffers_scan_padding.tcl    large hold buffers on 3,000 scan inputs
# ==============================================================================

set count 0
foreach inst [[ord::get_db_block] getInsts] {
    set scan_input [$inst findITerm SI]
    if {$scan_input eq "NULL" || [$scan_input getNet] eq "NULL"} { continue }
    insert_buffer -buffer_cell BUFx24_ASAP7_75t_R -load_pins [get_pins [$inst getName]/SI] -buffer_name hold -net_name hold_net
    if {[incr count] == 3000} { break }
}
