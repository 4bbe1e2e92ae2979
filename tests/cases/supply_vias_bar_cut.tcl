# expect: supply vias: FAIL
# check: supply_vias
# ==============================================================================
# supply_vias_bar_cut.tcl    vias up taken off one macro's VDD bars
# ==============================================================================

set block [ord::get_db_block]
foreach inst [$block getInsts] {
    if {[[$inst getMaster] isBlock]} {
        set macro $inst
        break
    }
}
set outline [$macro getBBox]

set removed 0
foreach swire [[$block findNet VDD] getSWires] {
    foreach shape [$swire getWires] {
        if {![$shape isVia]} { continue }
        set via [$shape getTechVia]
        if {$via eq "NULL"} {
            set via [$shape getBlockVia]
        }
        if {[[$via getBottomLayer] getName] ne "M4"} { continue }
        set x [expr {([$shape xMin] + [$shape xMax]) / 2}]
        set y [expr {([$shape yMin] + [$shape yMax]) / 2}]
        if {$x >= [$outline xMin] && $x <= [$outline xMax] && $y >= [$outline yMin] && $y <= [$outline yMax]} {
            odb::dbSBox_destroy $shape
            incr removed
        }
    }
}
if {$removed == 0} {
    error "no via up from a VDD bar of [$macro getName]"
}
puts "Vias taken off the VDD bars of [$macro getName]: $removed"
