# ==============================================================================
# detail_route.tcl    filler cells before detailed routing
# ==============================================================================

filler_placement $::env(FILL_CELLS)
check_placement -verbose

set filler 0
foreach inst [[ord::get_db_block] getInsts] {
    if {[[$inst getMaster] getType] eq "CORE_SPACER"} {
        incr filler
    }
}
puts "Filler cells: $filler in [llength [[ord::get_db_block] getRows]] rows"
