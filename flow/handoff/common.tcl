# ==============================================================================
# common.tcl    loading steps of the hand-off scripts
# ==============================================================================

# Liberty views of the session's corner, in HANDOFF_LIBS
proc load_libraries {} {
    foreach library $::env(HANDOFF_LIBS) {
        read_liberty $library
    }
}

# The routed layout from its DEF, for openroad, which can't read the router's
# database
proc load_layout {} {
    foreach lef $::env(HANDOFF_LEFS) {
        read_lef $lef
    }
    read_def $::env(HANDOFF_DEF)
}

proc write_lines {path lines} {
    set channel [open $path w]
    puts $channel [join $lines \n]
    close $channel
}
