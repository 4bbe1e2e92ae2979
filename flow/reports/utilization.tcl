# ==============================================================================
# utilization.tcl    core utilization and what the back end added
# ==============================================================================

source $::env(SCRIPTS_DIR)/load.tcl
source [file join [file dirname [info script]] common.tcl]

set stage [load_stage]

# The outline is planned for 54% at placement. The clock tree, hold buffers
# (8% of the cell area at most, about four points) and repair may add six
# points before routing gets hard.
set utilization_limit 60.0

set block [ord::get_db_block]
set dbu   [$block getDbUnitsPerMicron]
set core  [$block getCoreArea]
set core_area [expr {double([$core dx]) * [$core dy] / ($dbu * $dbu)}]

# ------------------------------------------------------------------------------
# Areas by kind
# ------------------------------------------------------------------------------

# Utilization counts cells, taps and macros over the core, as the sign-off
# placement figure does; fill and decap are left out. The kinds that the back
# end adds are told apart by the names that its steps give them.
set kinds {
    macros          {}
    taps            {}
    "clock tree"    {^(clkbuf|clkload|clknet)}
    "macro clocks"  {^macro_clock_}
    "hold buffers"  {^hold[0-9]+$}
    "other cells"   {}
}
set areas [dict create]
foreach {kind pattern} $kinds {
    dict set areas $kind 0.0
}
foreach inst [$block getInsts] {
    set master [$inst getMaster]
    set area [expr {double([$master getWidth]) * [$master getHeight] / ($dbu * $dbu)}]
    set type [$master getType]
    if {$type eq "CORE_SPACER"} { continue }
    if {[$master isBlock]} {
        set kind macros
    } elseif {$type in {CORE_WELLTAP ENDCAP ENDCAP_PRE ENDCAP_POST} || [string match {TAPCELL*} [$master getName]]} {
        set kind taps
    } else {
        set kind "other cells"
        foreach {name pattern} $kinds {
            if {$pattern ne {} && [regexp $pattern [$inst getName]]} {
                set kind $name
                break
            }
        }
    }
    dict set areas $kind [expr {[dict get $areas $kind] + $area}]
}

# ------------------------------------------------------------------------------
# Verdict
# ------------------------------------------------------------------------------

set used 0.0
set lines {}
lappend lines "Utilization of miastko_ilb at $stage"
lappend lines ""
lappend lines [format "%-14s %11s %9s" kind "area (um2)" "of core %"]
dict for {kind area} $areas {
    set used [expr {$used + $area}]
    lappend lines [format "%-14s %11.1f %9.2f" $kind $area [expr {100.0 * $area / $core_area}]]
}
set utilization [expr {100.0 * $used / $core_area}]
lappend lines [format "%-14s %11.1f %9.2f" total $used $utilization]
lappend lines [format "%-14s %11.1f" core $core_area]
lappend lines ""
set failures [expr {$utilization > $utilization_limit ? "utilization" : ""}]
lappend lines [format "utilization: %s (%.1f%% of the core, limit %.0f%%)" \
                   [expr {$failures eq "" ? "PASS" : "FAIL"}] $utilization $utilization_limit]

finish_report utilization $lines $failures
