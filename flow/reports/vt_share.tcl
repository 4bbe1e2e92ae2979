# ==============================================================================
# vt_share.tcl    threshold-voltage flavours of the standard cells
# ==============================================================================

source $::env(SCRIPTS_DIR)/load.tcl
source [file join [file dirname [info script]] common.tcl]

set stage [load_stage]

set slvt_limit 35.0

# Cells are counted without macros, fill, decap, taps and end caps. The kit's
# cell names end in _R, _L or _SL for RVT, LVT and SLVT.
set counts [dict create RVT 0 LVT 0 SLVT 0]
set total 0
foreach inst [[ord::get_db_block] getInsts] {
    set master [$inst getMaster]
    if {[$master isBlock] || [$master getType] ni {CORE CORE_TIEHIGH CORE_TIELOW}} { continue }
    if {![regexp {_ASAP7_75t_(R|L|SL)$} [$master getName] -> flavour]} {
        error "[$inst getName]: [$master getName] has no threshold-voltage suffix"
    }
    dict incr counts [dict get {R RVT L LVT SL SLVT} $flavour]
    incr total
}
if {$total == 0} {
    error "no standard cell found"
}

set lines {}
lappend lines "Threshold voltages of miastko_ilb at $stage"
lappend lines ""
lappend lines [format "%-6s %8s %8s" flavour cells "share %"]
dict for {flavour count} $counts {
    lappend lines [format "%-6s %8d %8.1f" $flavour $count [expr {100.0 * $count / $total}]]
}
lappend lines [format "%-6s %8d" total $total]
lappend lines ""
set share    [expr {100.0 * [dict get $counts SLVT] / $total}]
set failures [expr {$share > $slvt_limit ? "SLVT" : ""}]
lappend lines [format "SLVT share: %s (%.1f%% of cells, limit %.0f%%)" \
                   [expr {$failures eq "" ? "PASS" : "FAIL"}] $share $slvt_limit]

finish_report vt_share $lines $failures
