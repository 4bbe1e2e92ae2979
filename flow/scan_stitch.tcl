# ==============================================================================
# scan_stitch.tcl    scan chains stitched by location
# ==============================================================================

set block [ord::get_db_block]

# Chains by domain, in the order of their scan ports. A domain is named by
# the functional clock port that its flops trace back to.
set chain_plan {core_clk 5 phy0_clk 1 phy1_clk 1 ring_clk 1}
set column_width 2.16

proc microns {value} {
    return [expr {double($value) / [[ord::get_db_block] getDbUnitsPerMicron]}]
}

# ------------------------------------------------------------------------------
# Domains
# ------------------------------------------------------------------------------

# No chain may end on a synchronizer's first stage.
source [file join [file dirname [info script]] domains.tcl]
set domains     [dict keys $chain_plan]
set domain_of   [register_domains $domains]
set first_stage [first_stages $domain_of]

# ------------------------------------------------------------------------------
# Order by location
# ------------------------------------------------------------------------------

# Every chain runs out along the upper half of its flops and back along the
# lower half, column by column, so that it starts and ends at the west edge
# where its ports are.
proc serpentine {flops column_width descending} {
    set keyed {}
    foreach flop $flops {
        lassign $flop inst x y
        set column [expr {int(floor($x / $column_width))}]
        if {$descending} {
            set column [expr {-$column}]
        }
        set height [expr {$column % 2 == 0 ? $y : -$y}]
        lappend keyed [list $column $height $inst]
    }
    set ordered {}
    foreach item [lsort -real -index 1 $keyed] {
        lappend ordered $item
    }
    set result {}
    foreach item [lsort -integer -index 0 $ordered] {
        lappend result [lindex $item 2]
    }
    return $result
}

proc chain_order {flops column_width} {
    set by_height [lsort -real -decreasing -index 2 $flops]
    set half      [expr {[llength $by_height] / 2}]
    return [concat [serpentine [lrange $by_height 0 [expr {$half - 1}]] $column_width 0] \
                   [serpentine [lrange $by_height $half end] $column_width 1]]
}

set flops_of [dict create]
foreach domain $domains {
    dict set flops_of $domain {}
}
foreach inst [$block getInsts] {
    if {![string match {SDF*} [[$inst getMaster] getName]]} { continue }
    set box [$inst getBBox]
    set x [microns [expr {([$box xMin] + [$box xMax]) / 2}]]
    set y [microns [expr {([$box yMin] + [$box yMax]) / 2}]]
    dict lappend flops_of [dict get $domain_of [$inst getName]] [list $inst $x $y]
}

set chains {}
dict for {domain count} $chain_plan {
    set flops [lsort -real -decreasing -index 2 [dict get $flops_of $domain]]
    if {[llength $flops] < $count} {
        error "$domain has [llength $flops] scan flops for $count chains"
    }
    for {set band 0} {$band < $count} {incr band} {
        set first [expr {$band * [llength $flops] / $count}]
        set last  [expr {($band + 1) * [llength $flops] / $count - 1}]
        set order [chain_order [lrange $flops $first $last] $column_width]
        for {set index [expr {[llength $order] - 1}]} {$index >= 0} {incr index -1} {
            if {![dict exists $first_stage [[lindex $order $index] getName]]} { break }
        }
        if {$index < 0} {
            error "every flop of a $domain chain is a synchronizer first stage"
        }
        set order [concat [lreplace $order $index $index] [list [lindex $order $index]]]
        lappend chains [list $domain $order]
    }
}

# ------------------------------------------------------------------------------
# Stitch
# ------------------------------------------------------------------------------

proc output_net {inst} {
    set iterm [$inst findITerm QN]
    if {[$iterm getNet] eq "NULL"} {
        set net [odb::dbNet_create [ord::get_db_block] "scan_[$inst getName]"]
        $iterm connect $net
    }
    return [$iterm getNet]
}

# The tie that drives a scan output until the chain is stitched, found back
# through the port buffers, gives way to the chain's last flop.
proc replace_tie {port_name net} {
    set block [ord::get_db_block]
    set load  [$block findBTerm $port_name]
    set tied  [$load getNet]
    for {set level 0} {$level < 8} {incr level} {
        set driver [driver_of $tied]
        if {$driver eq "NULL"} {
            error "$port_name has no driver"
        }
        set inst [$driver getInst]
        if {[string match {TIE*} [[$inst getMaster] getName]]} { break }
        set inputs {}
        foreach iterm [$inst getITerms] {
            if {[$iterm isInputSignal]} {
                lappend inputs $iterm
            }
        }
        if {[llength $inputs] != 1} {
            error "$port_name is driven by [$inst getName], not by a tie"
        }
        set load [lindex $inputs 0]
        set tied [$load getNet]
    }
    if {![string match {TIE*} [[$inst getMaster] getName]]} {
        error "$port_name is not tied"
    }
    $load disconnect
    $load connect $net
    if {[llength [$tied getITerms]] == 1 && [llength [$tied getBTerms]] == 0} {
        odb::dbInst_destroy $inst
        odb::dbNet_destroy $tied
    }
}

set index 0
foreach chain $chains {
    lassign $chain domain order
    set scan_in [$block findBTerm "scan_in\[$index\]"]
    set net [$scan_in getNet]
    if {$net eq "NULL"} {
        set net [odb::dbNet_create $block "scan_in\[$index\]"]
        $scan_in connect $net
    }
    foreach inst $order {
        [$inst findITerm SI] connect $net
        set net [output_net $inst]
    }
    replace_tie "scan_out\[$index\]" $net
    incr index
}

# ------------------------------------------------------------------------------
# Chain definitions
# ------------------------------------------------------------------------------

set path    $::env(RESULTS_DIR)/scan_chains.txt
set channel [open $path w]
puts $channel "# Scan chains of miastko_ilb, generated by flow/scan_stitch.tcl."
puts $channel "# Each chain runs from its scan_in port through the flops listed, first to last,"
puts $channel "# to its scan_out port. Every flop passes SI to QN inverted. Shift with"
puts $channel "# scan_mode and scan_en high, clocked by scan_clk. Names are the flat"
puts $channel "# instance names of the netlist, without the escape of their brackets."
puts $channel ""
puts $channel [format "%-6s %-12s %-12s %-10s %s" chain scan_in scan_out domain length]
set index 0
foreach chain $chains {
    lassign $chain domain order
    puts $channel [format "%-6d %-12s %-12s %-10s %d" $index "scan_in\[$index\]" "scan_out\[$index\]" $domain [llength $order]]
    incr index
}
set index 0
foreach chain $chains {
    lassign $chain domain order
    puts $channel "\nchain $index"
    foreach inst $order {
        puts $channel "  [string map {\\ {}} [$inst getName]]"
    }
    incr index
}
puts $channel "\nplain"
foreach inst [$block getInsts] {
    if {[string match {DFF*} [[$inst getMaster] getName]]} {
        puts $channel "  [string map {\\ {}} [$inst getName]]"
    }
}
close $channel

puts "Scan chains"
set index 0
foreach chain $chains {
    lassign $chain domain order
    puts [format "  chain %d  %-10s %6d flops" $index $domain [llength $order]]
    incr index
}
puts "  first stages kept off chain ends: [dict size $first_stage]"
puts "  written to $path"
