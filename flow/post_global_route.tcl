# ==============================================================================
# post_global_route.tcl    overflow and timing at global route
# ==============================================================================

source [file join [file dirname [info script]] reports slack.tcl]

# ------------------------------------------------------------------------------
# Overflow
# ------------------------------------------------------------------------------

# The router writes a congestion report only where gcells end over their
# adjusted capacity. The last route, after repair, is the one that counts.
set congestion {}
foreach name {congestion congestion_post_repair_design congestion_post_repair_timing congestion_post_recover_power} {
    set report $::env(REPORTS_DIR)/$name.rpt
    if {[file exists $report]} {
        set congestion $report
    }
}
set overflow 0
if {$congestion ne {}} {
    set channel [open $congestion]
    set overflow [regexp -all -line {^violation type:} [read $channel]]
    close $channel
}
puts "Global route overflow: $overflow gcell edges"
if {$overflow > 0} {
    error "global route overflows on $overflow gcell edges, see $congestion"
}

# ------------------------------------------------------------------------------
# Timing
# ------------------------------------------------------------------------------

slack_table "Slack at global route" $::env(REPORTS_DIR)/5_1_grt_slack.rpt
report_clock_skew
