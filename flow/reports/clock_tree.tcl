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
# slow corner, and the register spread leaves the macro pins out.
set lines      {}
set failures   {}
set insertions [dict create]
set spreads    [dict create]
set skews      [dict create]
set register_latencies [dict create]
set macro_pins {}
lappend lines "Clock tree of miastko_ilb at $stage, $parasitics, latencies in ps"
lappend lines ""
lappend lines [format "%-10s %-6s %9s %7s %8s %8s %8s %8s %8s %8s %8s" \
                   clock corner registers macros earliest mean latest spread "macro lo" "macro hi" skew]
dict for {clock sinks} [clock_sinks] {
    foreach corner $::env(CORNERS) {
        set registers {}
        set macros    {}
        set latest    {}
        foreach sink $sinks {
            lassign $sink inst pin_name
            set pin [get_pins [$inst getName]/$pin_name]
            set latency [rise_latency $pin $clock $corner]
            if {$latency eq {}} {
                error "[$inst getName]/$pin_name gets no rising edge of $clock"
            }
            if {[[$inst getMaster] isBlock]} {
                lappend macros $latency
                if {$corner eq $slow_corner} {
                    lappend macro_pins [list [$inst getName] $pin_name $clock $latency]
                }
                continue
            }
            lappend registers $latency
            if {$latest eq {} || $latency > [lindex $latest 1]} {
                set latest [list [string map {\\ {}} [$inst getName]]/$pin_name $latency]
            }
            if {$corner eq $slow_corner} {
                dict set register_latencies $clock $pin $latency
            }
        }
        set all    [concat $registers $macros]
        set skew   [expr {[tcl::mathfunc::max {*}$all] - [tcl::mathfunc::min {*}$all]}]
        set spread [expr {[tcl::mathfunc::max {*}$registers] - [tcl::mathfunc::min {*}$registers]}]
        set mean   [expr {[tcl::mathop::+ {*}$registers] / [llength $registers]}]
        set macro_low  [expr {$macros eq {} ? "-" : [format %.1f [tcl::mathfunc::min {*}$macros]]}]
        set macro_high [expr {$macros eq {} ? "-" : [format %.1f [tcl::mathfunc::max {*}$macros]]}]
        lappend lines [format "%-10s %-6s %9d %7d %8.1f %8.1f %8.1f %8.1f %8s %8s %8.1f" $clock $corner \
                           [llength $registers] [llength $macros] [tcl::mathfunc::min {*}$registers] $mean \
                           [tcl::mathfunc::max {*}$registers] $spread $macro_low $macro_high $skew]
        if {$skew > $skew_limit} {
            lappend failures [format "%s skew %.1f ps at %s, over %.0f ps" $clock $skew $corner $skew_limit]
        }
        if {$corner eq $slow_corner} {
            dict set insertions $clock [tcl::mathfunc::max {*}$registers]
            dict set spreads $clock [list $spread [lindex $latest 0]]
            dict set skews $clock $skew
        }
        if {$clock eq $mean_clock} {
            dict set means $corner $mean
        }
    }
}

# ------------------------------------------------------------------------------
# Macro clock leads
# ------------------------------------------------------------------------------

# A macro pin leads by the mean latency of the registers that drive the macro
# on the pin's clock, less its own latency. The fanin of a macro also holds
# macro clock pins, its own read clock among them, and only the registers
# measured above are counted.
set leads  [dict create]
set fanins [dict create]
lappend lines ""
lappend lines [format "%-40s %-10s %8s %10s %8s" "macro clock pin at $slow_corner" clock arrival registers lead]
foreach entry [lsort -index 0 [lsort -index 1 $macro_pins]] {
    lassign $entry inst_name pin_name clock arrival
    if {![dict exists $fanins $inst_name]} {
        set inputs [get_pins -of_objects [get_cells $inst_name] -filter "direction == input"]
        dict set fanins $inst_name [get_fanin -to $inputs -startpoints_only]
    }
    set latencies {}
    foreach start [dict get $fanins $inst_name] {
        if {[dict exists $register_latencies $clock $start]} {
            lappend latencies [dict get $register_latencies $clock $start]
        }
    }
    if {$latencies eq {}} {
        error "$inst_name: no $clock register drives it"
    }
    set driving_mean [expr {[tcl::mathop::+ {*}$latencies] / [llength $latencies]}]
    set name [string map {\\ {}} $inst_name]/$pin_name
    dict set leads $name [expr {$driving_mean - $arrival}]
    lappend lines [format "%-40s %-10s %8.1f %10.1f %8.1f" $name $clock $arrival $driving_mean [dict get $leads $name]]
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

# ------------------------------------------------------------------------------
# Release targets
# ------------------------------------------------------------------------------

# The release's own targets for the routed tree are held apart from the
# limits and do not set the exit status. Figures are compared at the 0.1 ps
# to which they are printed and layout r6's are typed.
if {$routed} {
    set targets_file [file join [file dirname [info script]] release_targets.txt]
    set channel [open $targets_file]
    set rows {}
    foreach line [split [read $channel] \n] {
        if {[regexp {^\s*(#|$)} $line]} { continue }
        set fields [regexp -all -inline {\S+} $line]
        lassign $fields figure scope r6 low high
        if {[llength $fields] < 6 || ![string is double -strict $r6]} {
            error "$targets_file: unreadable line '$line'"
        }
        foreach bound [list $low $high] {
            if {$bound ni {r6 -} && ![string is double -strict $bound]} {
                error "$targets_file: unreadable bound '$bound' of $figure $scope"
            }
        }
        lappend rows [list $figure $scope $r6 $low $high]
    }
    close $channel

    set misses  [dict create]
    set checked [dict create]
    set tables  [dict create register_spread_ps spreads skew_ps skews insertion_ps insertions macro_lead_ps leads]
    set names   [dict create register_spread_ps "%s register spread" skew_ps "%s skew" insertion_ps "%s insertion" \
                     macro_lead_ps "lead of %s"]
    foreach row $rows {
        lassign $row figure scope r6 low high
        if {![dict exists $tables $figure]} { continue }
        set table [set [dict get $tables $figure]]
        if {![dict exists $table $scope]} {
            error "$targets_file: the tree has no $scope for $figure"
        }
        lassign [dict get $table $scope] value latest
        set name   [format [dict get $names $figure] $scope]
        set detail [expr {$latest eq {} ? "" : ", latest $latest"}]

        dict set checked $figure $scope 1
        set value [expr {round($value * 10.0) / 10.0}]
        set text  [format "%s %.1f ps at %s" $name $value $slow_corner]
        set low_value  [expr {$low eq "r6" ? $r6 : $low}]
        set high_value [expr {$high eq "r6" ? $r6 : $high}]
        if {$low ne "-" && $high ne "-" && ($value < $low_value || $value > $high_value)} {
            dict set misses $name [format "%s, outside %s to %s ps%s" $text $low_value $high_value $detail]
        } elseif {$low ne "-" && $value < $low_value} {
            dict set misses $name [format "%s, under %s%s ps%s" $text [expr {$low eq "r6" ? "layout r6's " : ""}] \
                                      $low_value $detail]
        } elseif {$high ne "-" && $value > $high_value} {
            dict set misses $name [format "%s, over %s%s ps%s" $text [expr {$high eq "r6" ? "layout r6's " : ""}] \
                                      $high_value $detail]
        }
    }
    dict for {pin lead} $leads {
        if {![dict exists $checked macro_lead_ps $pin]} {
            error "$targets_file has no lead target for $pin"
        }
    }

    lappend lines ""
    if {[dict size $misses] == 0} {
        set count [tcl::mathop::+ {*}[lmap figure [dict keys $checked] {dict size [dict get $checked $figure]}]]
        lappend lines "release targets: PASS ($count figures of the tree within their targets)"
    } else {
        dict for {name miss} $misses {
            lappend lines "MISS $miss"
        }
        lappend lines "release targets: FAIL ([join [dict keys $misses] ", "])"
    }
}

finish_report clock_tree $lines $failures
