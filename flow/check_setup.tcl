# ==============================================================================
# check_setup.tcl    stop on unconstrained or unclocked endpoints
# ==============================================================================

set setup_report $::env(REPORTS_DIR)/check_setup.rpt
check_setup -verbose -unconstrained_endpoints -no_clock > $setup_report

set channel [open $setup_report]
set findings [regexp -all -line -inline {^Warning: There (?:is|are) .*$} [read $channel]]
close $channel
if {$findings ne {}} {
    puts [join $findings \n]
    error "constraints leave endpoints open, see $setup_report"
}
puts "Constraints cover every endpoint"
