# ==============================================================================
# port_loads.tcl    loads behind the ready inputs
# ==============================================================================

source [file join [file dirname [info script]] common.tcl]

load_libraries
read_db $::env(HANDOFF_DB)
read_spef $::env(HANDOFF_SPEF)
read_sdc $::env(HANDOFF_MODEL_SDC)

# rsp_ready and lnkN_tx_ready reach wide register enables after their port
# buffer, so the parent sees one pin but drives a deep fan-out behind it.
set lines [list [join {port port_net_loads first_cell first_cell_fanout registers} \t]]
foreach name {rsp_ready lnk0_tx_ready lnk1_tx_ready lnk2_tx_ready lnk3_tx_ready} {
    set net [[[ord::get_db_block] findBTerm $name] getNet]
    set loads [lmap iterm [$net getITerms] { if {![$iterm isInputSignal]} continue; set iterm }]
    set first [[lindex $loads 0] getInst]
    set first_fanout 0
    foreach output [$first getITerms] {
        if {[$output isOutputSignal] && [$output getNet] ne "NULL"} {
            foreach iterm [[$output getNet] getITerms] {
                if {[$iterm isInputSignal]} { incr first_fanout }
            }
        }
    }
    set registers [llength [get_fanout -from [get_ports $name] -endpoints_only -only_cells]]
    lappend lines [join [list $name [llength $loads] [[$first getMaster] getName] $first_fanout $registers] \t]
}
write_lines $::env(HANDOFF_PORT_LOADS) $lines
