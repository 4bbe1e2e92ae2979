# ==============================================================================
# timing_model.tcl    Liberty timing model of one mode and corner
# ==============================================================================

source [file join [file dirname [info script]] common.tcl]

set grade  $::env(HANDOFF_GRADE)
set mode   $::env(HANDOFF_MODE)
set corner $::env(HANDOFF_CORNER)

load_libraries
read_db $::env(HANDOFF_DB)
read_spef $::env(HANDOFF_SPEF)
read_sdc $::env(HANDOFF_MODEL_SDC)

# The library name carries the grade, so that a parent can read the models of
# both grades in one session.
write_timing_model -library_name miastko_ilb_${grade}_${mode}_[string tolower $corner] \
    -cell_name miastko_ilb $::env(HANDOFF_LIBERTY)

# ------------------------------------------------------------------------------
# Arcs that reach a macro
# ------------------------------------------------------------------------------

# The register files have a typical view only. A port whose first or last
# register stage is one of them gives an arc that rests on that view.
proc is_macro {instance} {
    set found [[ord::get_db_block] findInst [get_full_name $instance]]
    expr {$found ne "NULL" && [$found isBlock]}
}

set clock_ports [lmap clock [all_clocks] { get_full_name [get_property $clock sources] }]
set lines [list [join {port direction macro} \t]]
foreach port [get_ports -filter "direction == input"] {
    if {[get_full_name $port] in $clock_ports} { continue }
    foreach cell [get_fanout -from $port -endpoints_only -only_cells] {
        if {[is_macro $cell]} {
            lappend lines [join [list [get_full_name $port] input [get_full_name $cell]] \t]
        }
    }
}
foreach port [get_ports -filter "direction == output"] {
    foreach cell [get_fanin -to $port -startpoints_only -only_cells] {
        if {[is_macro $cell]} {
            lappend lines [join [list [get_full_name $port] output [get_full_name $cell]] \t]
        }
    }
}
write_lines $::env(HANDOFF_MACRO_ARCS) $lines
