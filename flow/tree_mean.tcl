# ==============================================================================
# tree_mean.tcl    core_clk mean arrival on release 1.2's
# ==============================================================================

# The parent balances its trees to core_clk's mean register arrival of
# release 1.2 (308.1 ps at SS). Where the tree builder leaves the core's mean
# later than CTS_MEAN_TARGET, the buffers above the first branch of the gated
# tree take the SLVT cell of their footprint, one at a time from the root, and
# then the first branch level as a whole. The delay chain of the ungated branch
# follows in the same way while its latest register comes after the gated
# tree's latest, so that the port registers on it stay near the mean.
proc tree_input_loads {net} {
    set loads {}
    foreach iterm [$net getITerms] {
        if {[$iterm isInputSignal]} {
            lappend loads [$iterm getInst]
        }
    }
    return $loads
}

proc is_tree_buffer {inst} {
    return [regexp {^BUF\w+_ASAP7_75t_(L|R)$} [[$inst getMaster] getName]]
}

# Steps from the top of a branch: each is a list of buffers that change
# together, the single buffers of its chain and then its first branch level
proc tree_steps {net} {
    set steps {}
    while {1} {
        set loads [tree_input_loads $net]
        if {[llength $loads] == 1 && [is_tree_buffer [lindex $loads 0]]} {
            set inst [lindex $loads 0]
            lappend steps [list $inst]
            set net [[$inst findITerm Y] getNet]
            continue
        }
        set level {}
        foreach inst $loads {
            if {[is_tree_buffer $inst]} {
                lappend level $inst
            }
        }
        if {$level ne {}} {
            lappend steps $level
        }
        return $steps
    }
}

# Latencies at the slow corner of the registers below a net, by traversal of
# buffers and gates
proc branch_registers {net} {
    set registers {}
    set nets [list $net]
    while {$nets ne {}} {
        set next {}
        foreach net $nets {
            foreach inst [tree_input_loads $net] {
                set master [$inst getMaster]
                if {[is_register_master $master]} {
                    lappend registers $inst
                } elseif {![$master isBlock]} {
                    foreach iterm [$inst getITerms] {
                        if {[$iterm isOutputSignal] && [$iterm getNet] ne "NULL"} {
                            lappend next [$iterm getNet]
                        }
                    }
                }
            }
        }
        set nets $next
    }
    return $registers
}

proc register_latencies {registers corner} {
    set latencies {}
    foreach inst $registers {
        lappend latencies [rise_latency [get_pins [$inst getName]/CLK] core_clk $corner]
    }
    return $latencies
}

proc mean {values} {
    return [expr {[tcl::mathop::+ {*}$values] / [llength $values]}]
}

proc to_slvt {insts} {
    set changed 0
    foreach inst $insts {
        if {[regexp {^(BUF\w+_ASAP7_75t)_(L|R)$} [[$inst getMaster] getName] -> base]} {
            $inst swapMaster [[ord::get_db] findMaster ${base}_SL]
            incr changed
        }
    }
    return $changed
}

proc tune_core_mean {target corner} {
    set block [ord::get_db_block]
    set gate [$block findInst u_core_root.u_clock_gate.u_icg]
    set gated_net [[$gate findITerm GCLK] getNet]
    set mux_net [[$gate findITerm CLK] getNet]
    set free_start {}
    foreach inst [tree_input_loads $mux_net] {
        if {$inst ne $gate && [is_tree_buffer $inst]} {
            set free_start $inst
        }
    }
    set gated [branch_registers $gated_net]
    set free  [expr {$free_start eq {} ? {} : [branch_registers [[$free_start findITerm A] getNet]]}]

    set steps [tree_steps $gated_net]
    set gated_latencies [register_latencies $gated $corner]
    set free_latencies  [register_latencies $free $corner]
    set all_mean [mean [concat $gated_latencies $free_latencies]]
    puts [format "core_clk mean at %s: %.1f ps, target %.1f ps" $corner $all_mean $target]
    while {$all_mean > $target && $steps ne {}} {
        set step [lindex $steps 0]
        set steps [lrange $steps 1 end]
        if {[to_slvt $step] == 0} { continue }
        estimate_parasitics -placement
        set gated_latencies [register_latencies $gated $corner]
        set free_latencies  [register_latencies $free $corner]
        set all_mean [mean [concat $gated_latencies $free_latencies]]
        puts [format "  %d gated tree buffers from %s on SLVT: mean %.1f ps" \
                  [llength $step] [[lindex $step 0] getName] $all_mean]
    }

    if {$free_start eq {}} { return }
    set free_steps [concat [list [list $free_start]] [tree_steps [[$free_start findITerm Y] getNet]]]
    set latest [tcl::mathfunc::max {*}$free_latencies]
    set bound  [tcl::mathfunc::max {*}$gated_latencies]
    foreach step $free_steps {
        if {$latest <= $bound} { break }
        set masters [lmap inst $step {[$inst getMaster] getName}]
        if {[to_slvt $step] == 0} { continue }
        estimate_parasitics -placement
        set latencies [register_latencies $free $corner]
        set next [tcl::mathfunc::max {*}$latencies]
        if {$next > $latest - 0.5} {
            foreach inst $step master $masters {
                $inst swapMaster [[ord::get_db] findMaster $master]
            }
            estimate_parasitics -placement
            break
        }
        set latest $next
        set free_latencies $latencies
        puts [format "  %d ungated branch buffers from %s on SLVT: latest %.1f ps against %.1f" \
                  [llength $step] [[lindex $step 0] getName] $latest $bound]
    }
    set all_mean [mean [concat [register_latencies $gated $corner] $free_latencies]]
    puts [format "core_clk mean at %s: %.1f ps" $corner $all_mean]
}
