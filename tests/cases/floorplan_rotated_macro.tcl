# expect: FAIL  macros
# ==============================================================================
# floorplan_rotated_macro.tcl    one buffer macro turned R180
# ==============================================================================

foreach inst [[ord::get_db_block] getInsts] {
    if {[[$inst getMaster] getName] eq "fakeregfile_128x64"} {
        $inst setPlacementStatus PLACED
        $inst setOrient R180
        break
    }
}
