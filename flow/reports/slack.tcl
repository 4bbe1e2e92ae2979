# ==============================================================================
# slack.tcl    setup and hold slack by corner
# ==============================================================================

# Prints worst slack, total negative slack and failing endpoints for each
# corner, and writes the same table to a file when one is given.
proc slack_table {title {file {}}} {
    set lines [list $title [format "  %-8s %-6s %10s %12s %8s" corner check "WNS (ps)" "TNS (ps)" failing]]
    foreach scene $::env(CORNERS) {
        foreach {check delay} {setup max hold min} {
            set worst [find_timing_paths -path_delay $delay -scene $scene -group_path_count 1 -sort_by_slack]
            set failing [find_timing_paths -path_delay $delay -scene $scene -slack_max 0 \
                             -group_path_count 1000000 -endpoint_path_count 1]
            set total 0.0
            foreach path $failing {
                set total [expr {$total + [get_property $path slack]}]
            }
            set wns [expr {$worst eq {} ? "-" : [format %.1f [get_property [lindex $worst 0] slack]]}]
            lappend lines [format "  %-8s %-6s %10s %12.1f %8d" $scene $check $wns $total [llength $failing]]
        }
    }
    puts [join $lines \n]
    if {$file ne {}} {
        set channel [open $file w]
        puts $channel [join $lines \n]
        close $channel
    }
}
