# ==============================================================================
# clock_tree.tcl    skew and insertion of each functional clock
# ==============================================================================

source $::env(SCRIPTS_DIR)/load.tcl
source [file join [file dirname [info script]] common.tcl]

set stage [load_stage]
set_propagated_clock [all_clocks]
set parasitics [stage_parasitics $stage]

set skew_limit      80.0
set insertion_limit 350.0
set slow_corner     [lindex $::env(CORNERS) 0]

# The parent balances its trees to core_clk's mean register arrival of
# release 1.2 (layout r5c, extracted), so a routed layout keeps it within
# 10 ps at each corner.
set mean_clock      core_clk
set mean_reference  [dict create slow 308.1 typ 227.5 fast 183.0]
set mean_limit      10.0
set routed          [regexp {^6_} $stage]
set means           [dict create]

# ------------------------------------------------------------------------------
# Latencies
# ------------------------------------------------------------------------------

# Skew is the spread of latency over all sinks of a clock, macro clock pins
# included, at each corner. Insertion is the largest register latency at the
# slow corner.
set lines      {}
set failures   {}
set insertions [dict create]
lappend lines "Clock tree of miastko_ilb at $stage, $parasitics, latencies in ps"
lappend lines ""
lappend lines [format "%-10s %-6s %9s %7s %8s %8s %8s %8s %8s %8s" \
                   clock corner registers macros earliest mean latest "macro lo" "macro hi" skew]
dict for {clock sinks} [clock_sinks] {
    foreach corner $::env(CORNERS) {
        set registers {}
        set macros    {}
        foreach sink $sinks {
            lassign $sink inst pin_name
            set latency [rise_latency [get_pins [$inst getName]/$pin_name] $clock $corner]
            if {$latency eq {}} {
                error "[$inst getName]/$pin_name gets no rising edge of $clock"
            }
            if {[[$inst getMaster] isBlock]} {
                lappend macros $latency
            } else {
                lappend registers $latency
            }
        }
        set all  [concat $registers $macros]
        set skew [expr {[tcl::mathfunc::max {*}$all] - [tcl::mathfunc::min {*}$all]}]
        set mean [expr {[tcl::mathop::+ {*}$registers] / [llength $registers]}]
        set macro_low  [expr {$macros eq {} ? "-" : [format %.1f [tcl::mathfunc::min {*}$macros]]}]
        set macro_high [expr {$macros eq {} ? "-" : [format %.1f [tcl::mathfunc::max {*}$macros]]}]
        lappend lines [format "%-10s %-6s %9d %7d %8.1f %8.1f %8.1f %8s %8s %8.1f" $clock $corner \
                           [llength $registers] [llength $macros] [tcl::mathfunc::min {*}$registers] $mean \
                           [tcl::mathfunc::max {*}$registers] $macro_low $macro_high $skew]
        if {$skew > $skew_limit} {
            lappend failures [format "%s skew %.1f ps at %s, over %.0f ps" $clock $skew $corner $skew_limit]
        }
        if {$corner eq $slow_corner} {
            dict set insertions $clock [tcl::mathfunc::max {*}$registers]
        }
        if {$clock eq $mean_clock} {
            dict set means $corner $mean
        }
    }
}

# ------------------------------------------------------------------------------
# Verdict
# ------------------------------------------------------------------------------

lappend lines ""
lappend lines [format "%-10s %14s %8s" clock "insertion (ps)" limit]
dict for {clock insertion} $insertions {
    lappend lines [format "%-10s %14.1f %8.0f" $clock $insertion $insertion_limit]
    if {$insertion > $insertion_limit} {
        lappend failures [format "%s insertion %.1f ps at %s, over %.0f ps" $clock $insertion $slow_corner $insertion_limit]
    }
}
if {$routed} {
    lappend lines ""
    lappend lines [format "%-10s %-6s %8s %12s %10s %8s" clock corner mean "release 1.2" difference limit]
    dict for {corner reference} $mean_reference {
        if {![dict exists $means $corner]} {
            error "no $mean_clock latency at corner $corner"
        }
        set difference [expr {[dict get $means $corner] - $reference}]
        lappend lines [format "%-10s %-6s %8.1f %12.1f %+10.1f %8.0f" $mean_clock $corner [dict get $means $corner] \
                           $reference $difference $mean_limit]
        if {abs($difference) > $mean_limit} {
            lappend failures [format "%s mean arrival %.1f ps at %s, %+.1f ps from release 1.2's %.1f ps" \
                                  $mean_clock [dict get $means $corner] $corner $difference $reference]
        }
    }
}
lappend lines ""
if {$failures eq {}} {
    lappend lines "clock tree: PASS (skew at most $skew_limit ps, insertion at most $insertion_limit ps[expr {$routed ? ", core_clk mean within $mean_limit ps of release 1.2's" : ""}])"
} else {
    lappend lines {*}[lmap failure $failures {string cat "FAIL " $failure}]
    lappend lines "clock tree: FAIL"
}

finish_report clock_tree $lines $failures
