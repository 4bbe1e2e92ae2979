# ==============================================================================
# common.tcl    shared steps of the back-end reports
# ==============================================================================

# ------------------------------------------------------------------------------
# Design and parasitics
# ------------------------------------------------------------------------------

# Loads the database of REPORT_STAGE, then the in-memory edit of a test case
# if REPORT_EDIT names one. The flow's load.tcl must be sourced first.
proc load_stage {} {
    load_design $::env(REPORT_STAGE).odb $::env(REPORT_STAGE).sdc
    if {[info exists ::env(REPORT_EDIT)] && $::env(REPORT_EDIT) ne ""} {
        puts "Design edited in memory by $::env(REPORT_EDIT)"
        uplevel #0 [list source $::env(REPORT_EDIT)]
    }
    return $::env(REPORT_STAGE)
}

# Parasitics to suit the stage: extracted on a routed design, else estimated
# from the placement. Timing sees an extraction only once it is read back as
# SPEF.
proc stage_parasitics {stage} {
    if {![regexp {^(5_2|5_3|5_route|6_)} $stage]} {
        estimate_parasitics -placement
        return "placement estimate"
    }
    set spef $::env(RESULTS_DIR)/6_final.spef
    if {$stage ne "6_final" || ![file exists $spef]} {
        define_process_corner -ext_model_index 0 X
        extract_parasitics -ext_model_file $::env(RCX_RULES)
        set spef $::env(RESULTS_DIR)/report_$stage.spef
        write_spef $spef
    }
    read_spef $spef
    return "extracted"
}

# ------------------------------------------------------------------------------
# Verdict
# ------------------------------------------------------------------------------

# Writes a report's lines with its verdict to REPORTS_DIR, prints them, and
# stops with an error if the check failed. A test case's report is named
# after the case.
proc finish_report {name lines failures} {
    set stem ${name}_$::env(REPORT_STAGE)
    if {[info exists ::env(REPORT_EDIT)] && $::env(REPORT_EDIT) ne ""} {
        append stem _ [file rootname [file tail $::env(REPORT_EDIT)]]
    }
    set report [file join $::env(REPORTS_DIR) $stem.rpt]
    set channel [open $report w]
    puts $channel [join $lines \n]
    close $channel
    puts [join $lines \n]
    if {$failures ne {}} {
        error "$name misses its limit, see $report"
    }
}

# ------------------------------------------------------------------------------
# Clock networks
# ------------------------------------------------------------------------------

proc is_register_master {master} {
    return [regexp {^(DFF|SDF|DHL|DLL)} [$master getName]]
}

# {clock {sinks gates}} where each sink is {instance pin}: register and macro
# clock pins reached from the clock's port through buffers, inverters, muxes
# and clock gates, and the gates passed on the way. A gate is passed only from
# its clock pin.
proc clock_network {} {
    set block [ord::get_db_block]
    set network [dict create]
    foreach clock [all_clocks] {
        set name  [get_name $clock]
        set sinks {}
        set gates {}
        set seen  [dict create]
        set nets  {}
        foreach source [get_property $clock sources] {
            set bterm [$block findBTerm [get_full_name $source]]
            if {$bterm ne "NULL" && [$bterm getNet] ne "NULL"} {
                lappend nets [$bterm getNet]
            }
        }
        while {$nets ne {}} {
            set next {}
            foreach net $nets {
                if {[dict exists $seen [$net getName]]} { continue }
                dict set seen [$net getName] 1
                foreach iterm [$net getITerms] {
                    if {![$iterm isInputSignal]} { continue }
                    set inst   [$iterm getInst]
                    set master [$inst getMaster]
                    if {[is_register_master $master] || [$master isBlock]} {
                        lappend sinks [list $inst [[$iterm getMTerm] getName]]
                        continue
                    }
                    if {[string match {ICG*} [$master getName]]} {
                        if {[[$iterm getMTerm] getName] ne "CLK"} { continue }
                        lappend gates $inst
                    }
                    foreach output [$inst getITerms] {
                        if {[$output isOutputSignal] && [$output getNet] ne "NULL"} {
                            lappend next [$output getNet]
                        }
                    }
                }
            }
            set nets $next
        }
        if {$sinks eq {}} {
            error "clock $name reaches no register"
        }
        dict set network $name [list $sinks $gates]
    }
    return $network
}

# {clock {sink ...}}
proc clock_sinks {} {
    return [dict map {clock entry} [clock_network] {lindex $entry 0}]
}

# Latency of the rising clock edge at a pin at one corner, midway between the
# early and late arrival; empty where the clock doesn't reach the pin so.
proc rise_latency {pin clock corner} {
    with_output_to_variable text [list report_arrival -scene $corner -digits 3 $pin]
    if {![regexp -line "^\\($clock \\^\\) r (\[-0-9.\]+):(\[-0-9.\]+)" $text -> early late]} {
        return {}
    }
    return [expr {($early + $late) / 2.0}]
}
