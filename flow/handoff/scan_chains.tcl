# ==============================================================================
# scan_chains.tcl    scan chains traced through the routed netlist
# ==============================================================================

read_db $::env(HANDOFF_DB)
source [file join [file dirname [info script]] .. domains.tcl]

set block      [ord::get_db_block]
set clocks     {core_clk phy0_clk phy1_clk ring_clk}
set domain_of  [register_domains $clocks]
set chain_count 8

proc is_scan_flop {instance} {
    string match {SDF*} [[$instance getMaster] getName]
}

proc plain_name {instance} {
    string map {\\ {}} [$instance getName]
}

# ------------------------------------------------------------------------------
# Trace
# ------------------------------------------------------------------------------

# The scan inputs and scan outputs that a net reaches through buffers and
# inverters alone, each with the number of inverters on the way. Repair and
# hold buffers sit on most scan paths.
proc scan_loads {net inversions} {
    set found {}
    foreach bterm [$net getBTerms] {
        if {[string match {scan_out*} [$bterm getName]]} {
            lappend found [list port [$bterm getName] $inversions]
        }
    }
    foreach iterm [$net getITerms] {
        if {![$iterm isInputSignal]} { continue }
        set instance [$iterm getInst]
        set master   [[$instance getMaster] getName]
        if {[is_scan_flop $instance] && [[$iterm getMTerm] getName] eq "SI"} {
            lappend found [list flop $instance $inversions]
        } elseif {[regexp {^(BUF|HB|INV|CKINV)} $master]} {
            set step [regexp {^(INV|CKINV)} $master]
            foreach output [$instance getITerms] {
                if {[$output isOutputSignal] && [$output getNet] ne "NULL"} {
                    lappend found {*}[scan_loads [$output getNet] [expr {$inversions + $step}]]
                }
            }
        }
    }
    return $found
}

set chains {}
set on_chain [dict create]
for {set index 0} {$index < $chain_count} {incr index} {
    set scan_in [$block findBTerm "scan_in\[$index\]"]
    if {$scan_in eq "NULL" || [$scan_in getNet] eq "NULL"} {
        error "scan_in\[$index\] is missing or unconnected"
    }
    set net        [$scan_in getNet]
    set inversions 0
    set flops      {}
    while 1 {
        set loads [scan_loads $net 0]
        if {[llength $loads] != 1} {
            set where [expr {$flops eq {} ? "scan_in\[$index\]" : [plain_name [lindex $flops end]]}]
            error "chain $index: $where reaches [llength $loads] scan inputs or outputs: $loads"
        }
        lassign [lindex $loads 0] kind target steps
        incr inversions $steps
        if {$kind eq "port"} {
            if {$target ne "scan_out\[$index\]"} {
                error "chain $index ends at $target"
            }
            break
        }
        if {[dict exists $on_chain [$target getName]]} {
            error "chain $index: [plain_name $target] is already on chain [dict get $on_chain [$target getName]]"
        }
        dict set on_chain [$target getName] $index
        lappend flops $target
        # SDFH has QN alone, so every flop inverts.
        set output [$target findITerm QN]
        if {$output eq "NULL" || [$output getNet] eq "NULL"} {
            error "chain $index: [plain_name $target] has no QN net"
        }
        set net [$output getNet]
        incr inversions
    }
    set domains [lsort -unique [lmap flop $flops { dict get $domain_of [$flop getName] }]]
    if {[llength $domains] != 1} {
        error "chain $index crosses the domains $domains"
    }
    lappend chains [list $index [lindex $domains 0] $inversions $flops]
}

set off_chain {}
set plain     {}
foreach instance [$block getInsts] {
    if {[is_scan_flop $instance]} {
        if {![dict exists $on_chain [$instance getName]]} {
            lappend off_chain [plain_name $instance]
        }
    } elseif {[is_register $instance]} {
        lappend plain [plain_name $instance]
    }
}
if {$off_chain ne {}} {
    error "[llength $off_chain] scan flops are on no chain, such as [lindex $off_chain 0]"
}

# ------------------------------------------------------------------------------
# Scan DEF
# ------------------------------------------------------------------------------

# Chains of one domain share a partition, so a tool may rebalance them among
# themselves but never across domains. OpenROAD's reader also needs one.
set lines [list "VERSION 5.8 ;" {DIVIDERCHAR "/" ;} {BUSBITCHARS "[]" ;} "DESIGN miastko_ilb ;" "" \
               "SCANCHAINS $chain_count ;"]
foreach chain $chains {
    lassign $chain index domain inversions flops
    lappend lines "  - chain$index" \
                  "    + PARTITION $domain" \
                  "    + COMMONSCANPINS ( IN SI ) ( OUT QN )" \
                  "    + START PIN scan_in\[$index\]" \
                  "    + ORDERED"
    foreach flop $flops {
        lappend lines "      [$flop getName]"
    }
    lappend lines "    + STOP PIN scan_out\[$index\] ;"
}
lappend lines "END SCANCHAINS" "" "END DESIGN"
set channel [open $::env(HANDOFF_SCANDEF) w]
puts $channel [join $lines \n]
close $channel

# ------------------------------------------------------------------------------
# Table
# ------------------------------------------------------------------------------

set total [tcl::mathop::+ {*}[lmap chain $chains { llength [lindex $chain 3] }]]
set lines [list \
    "Scan chains of miastko_ilb, traced through the routed netlist" \
    "" \
    "Shift: scan_mode = 1, scan_en = 1, core_rst_n, phy0_rst_n, phy1_rst_n and ring_rst_n" \
    "held low (asserted), data on scan_in sampled at each rising edge of scan_clk (100 MHz)." \
    "The functional clocks are deselected at the root muxes. Every flop is SDFH, whose" \
    "QN alone is used, so each flop inverts. The first bit shifted in ends in the last" \
    "flop listed, and the first listed flop's bit leaves first at scan_out." \
    "" \
    [format "%-6s %-12s %-12s %-10s %7s %11s" chain scan_in scan_out domain length inversions]]
foreach chain $chains {
    lassign $chain index domain inversions flops
    lappend lines [format "%-6d %-12s %-12s %-10s %7d %11d" $index "scan_in\[$index\]" "scan_out\[$index\]" \
                       $domain [llength $flops] $inversions]
}
lappend lines "" "$total scan flops on $chain_count chains; [llength $plain] registers without scan:"
foreach name [lsort $plain] {
    lappend lines "  $name"
}
foreach chain $chains {
    lassign $chain index domain inversions flops
    lappend lines "" "chain $index, scan_in\[$index\] to scan_out\[$index\]"
    set position 0
    foreach flop $flops {
        lappend lines [format "  %5d  %s" $position [plain_name $flop]]
        incr position
    }
}
set channel [open $::env(HANDOFF_SCAN_TABLE) w]
puts $channel [join $lines \n]
close $channel

foreach chain $chains {
    lassign $chain index domain inversions flops
    puts [format "chain %d  %-9s %5d flops, %d inversions" $index $domain [llength $flops] $inversions]
}
