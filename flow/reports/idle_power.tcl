# ==============================================================================
# idle_power.tcl    idle standard-cell power against full load
# ==============================================================================

# Usage: tclsh idle_power.tcl FULL_REPORT IDLE_REPORT [LIMIT_PERCENT]
# Each report is the report.json of a sign-off power run on the final
# netlist: the workload run for full load, the idle run's quiet window for
# idle. Standard-cell power is the total less the macros and pads.

package require json

lassign $argv full_report idle_report limit
if {$limit eq ""} {
    set limit 15.0
}

proc cell_power {path} {
    if {![file exists $path]} {
        error "no report $path"
    }
    set channel [open $path r]
    set report  [json::json2dict [read $channel]]
    close $channel
    set figures [dict get $report figures]
    foreach name {power_mw macro_power_mw workload_ns} {
        if {![dict exists $figures $name]} {
            error "$path has no figure $name"
        }
    }
    set pads 0.0
    if {[dict exists $figures pad_power_mw]} {
        set pads [dict get $figures pad_power_mw]
    }
    set power [expr {[dict get $figures power_mw] - [dict get $figures macro_power_mw] - $pads}]
    if {$power <= 0.0} {
        error "$path gives no standard-cell power"
    }
    return [list $power [dict get $figures workload_ns]]
}

lassign [cell_power $full_report] full_mw full_ns
lassign [cell_power $idle_report] idle_mw idle_ns
set share [expr {100.0 * $idle_mw / $full_mw}]

puts "Idle standard-cell power of miastko_ilb"
puts [format "  full load   %8.3f mW over %8.0f ns  (%s)" $full_mw $full_ns $full_report]
puts [format "  idle        %8.3f mW over %8.0f ns  (%s)" $idle_mw $idle_ns $idle_report]
if {$share <= $limit} {
    puts [format "idle power: PASS (%.1f%% of full load, limit %.0f%%)" $share $limit]
} else {
    puts [format "idle power: FAIL (%.1f%% of full load, limit %.0f%%)" $share $limit]
    exit 1
}
