# expect: SLVT share: FAIL
# check: vt_share
# ==============================================================================
# vt_share_slvt_swap.tcl    two cells in five swapped to SLVT
# ==============================================================================

set db    [ord::get_db]
set index 0
foreach inst [[ord::get_db_block] getInsts] {
    set master [$inst getMaster]
    if {[$master getType] ne "CORE" || [$inst isDoNotTouch]} { continue }
    if {![regexp {^(.*_ASAP7_75t_)R$} [$master getName] -> stem]} { continue }
    set slvt [$db findMaster ${stem}SL]
    if {$slvt ne "NULL" && [incr index] % 5 < 2} {
        $inst swapMaster $slvt
    }
}
