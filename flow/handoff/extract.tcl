# ==============================================================================
# extract.tcl    parasitics of the routed layout, one SPEF a corner
# ==============================================================================

source [file join [file dirname [info script]] common.tcl]

load_libraries
load_layout

# The platform's via resistances ride along with its wire values. The kit has
# one set of extraction rules, so every corner gets the same parasitics.
source $::env(HANDOFF_PLATFORM)/setRC.tcl
define_process_corner -ext_model_index 0 X
extract_parasitics -ext_model_file $::env(HANDOFF_PLATFORM)/rcx_patterns.rules

foreach spef $::env(HANDOFF_SPEFS) {
    write_spef $spef
}
