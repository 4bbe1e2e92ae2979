# ==============================================================================
# final_report.tcl    timing of the routed and extracted layout
# ==============================================================================

source [file join [file dirname [info script]] reports slack.tcl]

slack_table "Slack after extraction" $::env(REPORTS_DIR)/6_final_slack.rpt
report_clock_skew
