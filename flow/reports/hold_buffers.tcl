# ==============================================================================
# hold_buffers.tcl    hold buffer area by clock-domain pair
# ==============================================================================

source $::env(SCRIPTS_DIR)/load.tcl
source [file join [file dirname [info script]] common.tcl]

set stage [load_stage]

set share_limit 8.0
set block [ord::get_db_block]
set dbu   [$block getDbUnitsPerMicron]

# ------------------------------------------------------------------------------
# Areas
# ------------------------------------------------------------------------------

# Standard cells are all but macros and the physical cells (fill, decap, taps
# and end caps). Hold buffers are the cells that hold repair inserts, which it
# names hold followed by a number.
proc area {inst} {
    set master [$inst getMaster]
    return [expr {double([$master getWidth]) * [$master getHeight] / ([[ord::get_db_block] getDbUnitsPerMicron] ** 2)}]
}

set cell_area 0.0
set hold_buffers {}
foreach inst [$block getInsts] {
    set master [$inst getMaster]
    if {[$master isBlock] || [$master getType] in {CORE_SPACER CORE_WELLTAP ENDCAP ENDCAP_PRE ENDCAP_POST}} { continue }
    if {[string match {TAPCELL*} [$master getName]]} { continue }
    set cell_area [expr {$cell_area + [area $inst]}]
    if {[regexp {^hold[0-9]+$} [$inst getName]]} {
        lappend hold_buffers $inst
    }
}
if {$cell_area == 0.0} {
    error "no standard cell found"
}

# ------------------------------------------------------------------------------
# Paths
# ------------------------------------------------------------------------------

# A buffer belongs to scan paths when all its ends are scan inputs, to macro
# paths when a macro starts or ends one of its paths, and otherwise to the pair
# of clocks that launch and capture its paths. Inputs and outputs count as
# ports.
set domain_of [dict create]
dict for {clock entry} [clock_network] {
    lassign $entry sinks gates
    foreach inst [concat [lmap sink $sinks {lindex $sink 0}] $gates] {
        dict lappend domain_of [$inst getName] $clock
    }
}

proc side {pins domain_of} {
    set names {}
    set macro 0
    foreach pin $pins {
        if {[get_property $pin is_port]} {
            lappend names port
            continue
        }
        set inst [[ord::get_db_block] findInst [get_full_name [get_cells -of_objects $pin]]]
        if {[[$inst getMaster] isBlock]} {
            set macro 1
        }
        if {[dict exists $domain_of [$inst getName]]} {
            lappend names {*}[dict get $domain_of [$inst getName]]
        }
    }
    return [list [join [lsort -unique $names] +] $macro]
}

set classes [dict create]
foreach inst $hold_buffers {
    set input  {}
    set output {}
    foreach iterm [$inst getITerms] {
        if {[$iterm getSigType] in {POWER GROUND}} { continue }
        set pin [get_pins [$inst getName]/[[$iterm getMTerm] getName]]
        if {[$iterm isInputSignal]} {
            set input $pin
        } elseif {[$iterm isOutputSignal]} {
            set output $pin
        }
    }
    set starts [get_fanin -to $input -startpoints_only]
    set ends   [get_fanout -from $output -endpoints_only]
    set scan 1
    foreach end $ends {
        if {[get_property $end is_port] || ![regexp {/SI$} [get_full_name $end]]} {
            set scan 0
        }
    }
    lassign [side $starts $domain_of] launch start_macro
    lassign [side $ends $domain_of] capture end_macro
    if {$ends eq {}} {
        error "[$inst getName] reaches no endpoint"
    }
    if {$scan} {
        set class "scan paths"
    } elseif {$start_macro || $end_macro} {
        set class "macro paths"
    } else {
        set class "$launch to $capture"
    }
    dict update classes $class entry {
        lassign [expr {[info exists entry] ? $entry : {0 0.0}}] count total
        set entry [list [incr count] [expr {$total + [area $inst]}]]
    }
}

# ------------------------------------------------------------------------------
# Verdict
# ------------------------------------------------------------------------------

set hold_area 0.0
set lines {}
lappend lines "Hold buffers of miastko_ilb at $stage, share of standard-cell area"
lappend lines ""
lappend lines [format "%-36s %8s %11s %8s" paths buffers "area (um2)" "share %"]
foreach class [lsort [dict keys $classes]] {
    lassign [dict get $classes $class] count total
    set hold_area [expr {$hold_area + $total}]
    lappend lines [format "%-36s %8d %11.2f %8.2f" $class $count $total [expr {100.0 * $total / $cell_area}]]
}
set share [expr {100.0 * $hold_area / $cell_area}]
lappend lines [format "%-36s %8d %11.2f %8.2f" total [llength $hold_buffers] $hold_area $share]
lappend lines [format "%-36s %8s %11.2f" "standard cells" "" $cell_area]
lappend lines ""
set failures [expr {$share > $share_limit ? "hold" : ""}]
lappend lines [format "hold buffers: %s (%.2f%% of standard-cell area, limit %.0f%%)" \
                   [expr {$failures eq "" ? "PASS" : "FAIL"}] $share $share_limit]

finish_report hold_buffers $lines $failures
