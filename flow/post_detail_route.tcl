# ==============================================================================
# post_detail_route.tcl    violations left by the router
# ==============================================================================

set report $::env(REPORTS_DIR)/5_route_drc.rpt
if {![file exists $report]} {
    error "the router wrote no violation report"
}
set channel [open $report]
set violations [regexp -all -line {^\s*violation type:} [read $channel]]
close $channel
puts "Router violations: $violations"
