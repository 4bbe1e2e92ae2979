# ==============================================================================
# slack_corners.tcl    setup and hold slack at SS, TT and FF
# ==============================================================================

source $::env(SCRIPTS_DIR)/load.tcl
source [file join [file dirname [info script]] common.tcl]
source [file join [file dirname [info script]] slack.tcl]

set stage [load_stage]
set_propagated_clock [all_clocks]
set parasitics [stage_parasitics $stage]
slack_table "Slack of miastko_ilb at $stage, $parasitics, in ps" \
    [file join $::env(REPORTS_DIR) slack_corners_$stage.rpt]
