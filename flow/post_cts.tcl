# ==============================================================================
# post_cts.tcl    macro clock pins, constraints and repair after the tree
# ==============================================================================

source [file join [file dirname [info script]] reports common.tcl]
source [file join [file dirname [info script]] reports slack.tcl]

set block  [ord::get_db_block]
set dbu    [$block getDbUnitsPerMicron]
set corner [lindex $::env(CORNERS) 0]

proc driver_pin {net} {
    foreach iterm [$net getITerms] {
        if {[$iterm isOutputSignal]} {
            return [get_pins [[$iterm getInst] getName]/[[$iterm getMTerm] getName]]
        }
    }
    return {}
}

proc centre {box} {
    return [list [expr {([$box xMin] + [$box xMax]) / 2}] [expr {([$box yMin] + [$box yMax]) / 2}]]
}

# ------------------------------------------------------------------------------
# Macro clock pins
# ------------------------------------------------------------------------------

# Mean latency of the registers that drive a macro on one clock
proc driving_registers {inst_name clock corner} {
    set inputs [get_pins -of_objects [get_cells $inst_name] -filter "direction == input"]
    set latencies {}
    foreach start [get_fanin -to $inputs -startpoints_only] {
        if {[get_property $start is_port] || [get_property [get_cells -of_objects $start] is_macro]} { continue }
        set latency [rise_latency $start $clock $corner]
        if {$latency ne {}} {
            lappend latencies $latency
        }
    }
    if {$latencies eq {}} {
        error "$inst_name: no $clock register drives it"
    }
    return [expr {[tcl::mathop::+ {*}$latencies] / [llength $latencies]}]
}

# Nets of the tree below a root net, each with its pin nearest a point, if
# that lies within reach: {net pin distance}. Only nets that tree buffers
# drive are taps, because a load on the root gate's own net would slow the
# whole tree.
proc tree_taps {root x y reach skip} {
    set dbu  [[ord::get_db_block] getDbUnitsPerMicron]
    set taps {}
    set nets {}
    foreach term [$root getITerms] {
        set cell [$term getInst]
        if {[$term isInputSignal] && $cell ni $skip && [regexp {^(BUF|INV|CKINV)} [[$cell getMaster] getName]]} {
            foreach output [$cell getITerms] {
                if {[$output isOutputSignal] && [$output getNet] ne "NULL"} {
                    lappend nets [$output getNet]
                }
            }
        }
    }
    while {$nets ne {}} {
        set next {}
        foreach net $nets {
            set nearest {}
            foreach term [$net getITerms] {
                set cell [$term getInst]
                if {$cell in $skip} { continue }
                lassign [centre [$term getBBox]] term_x term_y
                set distance [expr {(abs($term_x - $x) + abs($term_y - $y)) / double($dbu)}]
                if {$nearest eq {} || $distance < [lindex $nearest 1]} {
                    set nearest [list $term $distance]
                }
                if {![$term isInputSignal] || ![regexp {^(BUF|INV|CKINV)} [[$cell getMaster] getName]]} { continue }
                foreach output [$cell getITerms] {
                    if {[$output isOutputSignal] && [$output getNet] ne "NULL"} {
                        lappend next [$output getNet]
                    }
                }
            }
            if {$nearest ne {} && [lindex $nearest 1] <= $reach} {
                lassign $nearest term distance
                lappend taps [list $net [get_pins [[$term getInst] getName]/[[$term getMTerm] getName]] $distance]
            }
        }
        set nets $next
    }
    return $taps
}

# Feeds a macro's clock buffer from the tree net, and gives it the size, that
# bring the macro pin nearest the target. Each guess is corrected by what the
# last try missed by. Returns the arrival reached and the tries.
proc tune_macro_buffer {buffer_inst macro_pin root clock target corner} {
    set block [ord::get_db_block]
    unset_dont_touch [get_cells [$buffer_inst getName]]
    foreach term [$buffer_inst getITerms] {
        if {[$term isInputSignal]} {
            set input $term
        }
    }
    set input_pin [get_pins [$buffer_inst getName]/[[$input getMTerm] getName]]
    set buffer_delay [expr {[rise_latency $macro_pin $clock $corner] - [rise_latency $input_pin $clock $corner]}]
    lassign [centre [$buffer_inst getBBox]] x y
    set sizes [lmap name $::env(MACRO_CLOCK_BUFFERS) {[ord::get_db] findMaster $name}]

    set taps {}
    foreach reach {80.0 1000.0} {
        set taps [tree_taps $root $x $y $reach $::macro_clock_buffers]
        if {$taps ne {}} { break }
    }
    set timed {}
    foreach tap $taps {
        lassign $tap net pin distance
        set latency [rise_latency $pin $clock $corner]
        if {$latency ne {}} {
            lappend timed [list $net $latency $distance]
        }
    }
    if {$timed eq {}} {
        error "[get_full_name $macro_pin]: no tree net of $clock to tap"
    }

    set correction 0.0
    set best  {}
    set tried {}
    for {set try 0} {$try < $::env(MACRO_CLOCK_TRIES)} {incr try} {
        set ranked {}
        foreach tap $timed {
            lassign $tap net latency distance
            if {$net in $tried} { continue }
            set guess [expr {$latency + 0.2 * $distance + $buffer_delay + $correction}]
            lappend ranked [list [expr {abs($guess - $target)}] $net $guess]
        }
        if {$ranked eq {}} { break }
        lassign [lindex [lsort -real -index 0 $ranked] 0] score net guess
        lappend tried $net
        $input disconnect
        $input connect $net
        foreach size $sizes {
            $buffer_inst swapMaster $size
            estimate_parasitics -placement
            set arrival [rise_latency $macro_pin $clock $corner]
            if {$size eq [lindex $sizes 0]} {
                set correction [expr {$correction + $arrival - $guess}]
            }
            if {$best eq {} || abs($arrival - $target) < abs([lindex $best 1] - $target)} {
                set best [list $net $arrival $size]
            }
        }
        if {abs([lindex $best 1] - $target) < 3.0} { break }
    }
    lassign $best net arrival size
    $input disconnect
    $input connect $net
    $buffer_inst swapMaster $size
    set_dont_touch [get_cells [$buffer_inst getName]]
    estimate_parasitics -placement
    return [list $arrival [llength $tried]]
}

proc report_macro_buffer {entry target arrival tries} {
    lassign $entry inst_name pin_name net_name clock buffer_inst
    set registers [expr {$target + $::env(MACRO_CLOCK_LEAD)}]
    puts [format "  %-28s %-10s %9.1f %9.1f %9.1f %9.1f %6d  %s" $inst_name/$pin_name $clock $registers $target \
              $arrival [expr {$registers - $arrival}] $tries [[$buffer_inst getMaster] getName]]
}

# Tunes each macro clock buffer to the registers' latencies as they stand,
# where it misses its target by more than the tolerance
proc tune_macro_buffers {macro_buffers corner tolerance} {
    set block [ord::get_db_block]
    foreach entry $macro_buffers {
        lassign $entry inst_name pin_name net_name clock buffer_inst
        set target [expr {[driving_registers $inst_name $clock $corner] - $::env(MACRO_CLOCK_LEAD)}]
        set arrival [rise_latency [get_pins $inst_name/$pin_name] $clock $corner]
        if {abs($arrival - $target) <= $tolerance} {
            report_macro_buffer $entry $target $arrival 0
            continue
        }
        lassign [tune_macro_buffer $buffer_inst [get_pins $inst_name/$pin_name] [$block findNet $net_name] \
                     $clock $target $corner] arrival tries
        report_macro_buffer $entry $target $arrival $tries
    }
}
set macro_table_head [format "  %-28s %-10s %9s %9s %9s %9s %6s" pin clock registers target arrival lead tries]

# Each macro clock pin gets a buffer of its own beside it, fed from the tree
# net that brings its edge MACRO_CLOCK_LEAD ahead of the registers that drive
# the macro. Only buffers and inverters are followed down from the pin's
# original net, so no other clock gate comes between. The wire to the macro's
# heavy clock pin stays short, so the lead holds at every corner. The buffer
# starts on the nearest tree net, since a long wire on the root gate would slow
# the whole tree while the target is measured.
set_propagated_clock [all_clocks]
estimate_parasitics -placement

source [file join [file dirname [info script]] tree_mean.tcl]
tune_core_mean $::env(CTS_MEAN_TARGET) $corner

set ::macro_clock_buffers {}
set macro_buffers {}
set buffer_cell [get_lib_cells [lindex $::env(MACRO_CLOCK_BUFFERS) 0]]
puts "Macro clock pins"
puts $macro_table_head
foreach entry $::macro_clock_pins {
    lassign $entry inst_name pin_name net_name
    set inst  [$block findInst $inst_name]
    set iterm [$inst findITerm $pin_name]
    set root  [$block findNet $net_name]
    set clock {}
    foreach candidate [all_clocks] {
        if {[rise_latency [driver_pin $root] [get_name $candidate] $corner] ne {}} {
            set clock [get_name $candidate]
        }
    }
    if {$clock eq {}} {
        error "$inst_name/$pin_name: net $net_name carries no clock"
    }

    set macro_box [$inst getBBox]
    lassign [centre $macro_box] macro_x macro_y
    lassign [centre [$iterm getBBox]] pin_x pin_y
    set x [expr {$pin_x < $macro_x ? [$macro_box xMin] - 3 * $dbu : [$macro_box xMax] + 3 * $dbu}]
    set nearest [lindex [lsort -real -index 2 [tree_taps $root $x $pin_y 1000.0 $::macro_clock_buffers]] 0]
    if {$nearest eq {}} {
        error "$inst_name/$pin_name: the tree of $net_name has no buffer"
    }
    $iterm connect [lindex $nearest 0]
    set name [format "macro_clock_%d" [llength $macro_buffers]]
    set new [insert_buffer -buffer_cell $buffer_cell -load_pins [get_pins $inst_name/$pin_name] \
                 -location [list [expr {double($x) / $dbu}] [expr {double($pin_y) / $dbu}]] \
                 -buffer_name $name -net_name ${name}_net]
    set buffer_inst [$block findInst [get_full_name $new]]
    lappend ::macro_clock_buffers $buffer_inst
    lappend macro_buffers [list $inst_name $pin_name $net_name $clock $buffer_inst]
    estimate_parasitics -placement
    tune_macro_buffers [lrange $macro_buffers end end] $corner 0.0
}

# ------------------------------------------------------------------------------
# Constraints behind the tree
# ------------------------------------------------------------------------------

set ::clock_tree_built 1
source $::env(FLOW_SDC_FILE)
set_propagated_clock [all_clocks]

# Scan enable is left free in the flow, so that hold repair also covers the
# shift paths between neighbouring flops of a chain.
unset_case_analysis [get_ports scan_en]

# ------------------------------------------------------------------------------
# Repair
# ------------------------------------------------------------------------------

estimate_parasitics -placement
repair_timing_helper -setup

# Sizing moves the registers' latencies, so the macro buffers are tuned again
# before hold repair.
puts "Macro clock pins after setup repair"
puts $macro_table_head
tune_macro_buffers $macro_buffers $corner 8.0
repair_timing_helper -hold
source [file join [file dirname [info script]] port_buffers.tcl]
detailed_placement
check_placement -verbose
estimate_parasitics -placement

# ------------------------------------------------------------------------------
# Summary
# ------------------------------------------------------------------------------

report_clock_skew
slack_table "Slack after the tree" $::env(REPORTS_DIR)/4_cts_slack.rpt
