# ==============================================================================
# check_floorplan.tcl    placed design against the floorplan and scan plan
# ==============================================================================

read_db $::env(RESULTS_DIR)/3_place.odb
if {[info exists ::env(CHECK_FLOORPLAN_EDIT)]} {
    puts "Design edited in memory by $::env(CHECK_FLOORPLAN_EDIT)"
    source $::env(CHECK_FLOORPLAN_EDIT)
}

set block [ord::get_db_block]
set ::failures 0

proc microns {value} {
    return [expr {double($value) / [[ord::get_db_block] getDbUnitsPerMicron]}]
}

proc verdict {check ok detail} {
    if {$ok} {
        puts [format "  pass  %-16s %s" $check $detail]
    } else {
        puts [format "  FAIL  %-16s %s" $check $detail]
        incr ::failures
    }
}

set die  [$block getDieArea]
set core [$block getCoreArea]
set die_x1  [microns [$die xMax]]
set die_y1  [microns [$die yMax]]
set core_x0 [microns [$core xMin]]
set core_y0 [microns [$core yMin]]
set core_x1 [microns [$core xMax]]
set core_y1 [microns [$core yMax]]
set slice_width [expr {($core_x1 - $core_x0) / 4.0}]
set halo_x [expr {double($::env(MACRO_ROWS_HALO_X))}]
set halo_y [expr {double($::env(MACRO_ROWS_HALO_Y))}]

set macros {}
foreach inst [$block getInsts] {
    if {[[$inst getMaster] isBlock]} {
        lappend macros $inst
    }
}

puts "Floorplan check"

# ------------------------------------------------------------------------------
# Utilization
# ------------------------------------------------------------------------------

# Cells with scan flops and macros over the core; taps and endcaps left out
set used 0.0
foreach inst [$block getInsts] {
    set master [$inst getMaster]
    if {[$master getType] in {CORE_WELLTAP ENDCAP CORE_SPACER}} { continue }
    set used [expr {$used + [microns [$master getWidth]] * [microns [$master getHeight]]}]
}
set utilization [expr {100.0 * $used / (($core_x1 - $core_x0) * ($core_y1 - $core_y0))}]
verdict utilization [expr {abs($utilization - 54.0) <= 4.0}] [format "%.1f%% of the core, 54%% planned" $utilization]

# ------------------------------------------------------------------------------
# Halos
# ------------------------------------------------------------------------------

set dbu [$block getDbUnitsPerMicron]
set keepouts {}
foreach macro $macros {
    set box [$macro getBBox]
    lappend keepouts [list [$macro getName] \
        [expr {[$box xMin] - $halo_x * $dbu}] [expr {[$box yMin] - $halo_y * $dbu}] \
        [expr {[$box xMax] + $halo_x * $dbu}] [expr {[$box yMax] + $halo_y * $dbu}]]
}
set intruders {}
foreach inst [$block getInsts] {
    if {[[$inst getMaster] isBlock]} { continue }
    set cell [$inst getBBox]
    foreach keepout $keepouts {
        lassign $keepout name x0 y0 x1 y1
        if {[$cell xMin] < $x1 && [$cell xMax] > $x0 && [$cell yMin] < $y1 && [$cell yMax] > $y0} {
            lappend intruders "[$inst getName] at $name"
        }
    }
}
verdict halos [expr {$intruders eq {}}] \
    "[llength $intruders] cells within $halo_x x $halo_y um of a macro [lrange $intruders 0 2]"

# ------------------------------------------------------------------------------
# Pins
# ------------------------------------------------------------------------------

# Edge and span along it that each port group must keep to
set centre [expr {$die_x1 / 2.0}]
set middle [expr {($core_y0 + $core_y1) / 2.0}]
set pin_rules [list \
    {core_clk core_rst_n} north [expr {$centre - 5.0}] [expr {$centre + 5.0}] \
    req_*                 north 0.0 $centre \
    rsp_*                 north $centre $die_x1 \
    {ring_* scan_*}       west  0.0 $die_y1]
for {set link 0} {$link < 4} {incr link} {
    lappend pin_rules lnk${link}_* south [expr {$core_x0 + $link * $slice_width}] [expr {$core_x0 + ($link + 1) * $slice_width}]
}
for {set phy 0} {$phy < 2} {incr phy} {
    set boundary [expr {$core_x0 + (2 * $phy + 1) * $slice_width}]
    lappend pin_rules [list phy${phy}_clk phy${phy}_rst_n] south [expr {$boundary - 2.0}] [expr {$boundary + 2.0}]
}

set misplaced {}
foreach bterm [$block getBTerms] {
    if {[$bterm getSigType] in {POWER GROUND}} { continue }
    set name [$bterm getName]
    set rule {}
    foreach {patterns edge low high} $pin_rules {
        foreach pattern $patterns {
            if {[string match $pattern $name]} {
                set rule [list $edge $low $high]
            }
        }
        if {$rule ne {}} { break }
    }
    set box [$bterm getBBox]
    set x0 [microns [$box xMin]]
    set y0 [microns [$box yMin]]
    set x1 [microns [$box xMax]]
    set y1 [microns [$box yMax]]
    if {$y1 == $die_y1} {
        set edge north
        set along [expr {($x0 + $x1) / 2.0}]
    } elseif {$y0 == 0.0} {
        set edge south
        set along [expr {($x0 + $x1) / 2.0}]
    } elseif {$x0 == 0.0} {
        set edge west
        set along [expr {($y0 + $y1) / 2.0}]
    } else {
        set edge inside
        set along 0.0
    }
    lassign $rule wanted low high
    if {$rule eq {} || $edge ne $wanted || $along < $low || $along > $high} {
        lappend misplaced [format "%s on %s at %.2f" $name $edge $along]
    }
}
verdict "pin sides" [expr {$misplaced eq {}}] "[llength $misplaced] ports off their edge or span [lrange $misplaced 0 2]"

# ------------------------------------------------------------------------------
# Macros
# ------------------------------------------------------------------------------

# The side on which a macro's signal pins lie, as placed
proc pin_edge {macro} {
    set box [$macro getBBox]
    set sum 0.0
    set count 0
    foreach iterm [$macro getITerms] {
        if {[$iterm getSigType] in {POWER GROUND}} { continue }
        set pin [$iterm getBBox]
        set sum [expr {$sum + ([$pin xMin] + [$pin xMax]) / 2.0}]
        incr count
    }
    set x [expr {$sum / $count}]
    return [expr {$x - [$box xMin] < [$box xMax] - $x ? "west" : "east"}]
}

set channel_width 12.0
set faults {}
foreach macro $macros {
    set box [$macro getBBox]
    set x0 [microns [$box xMin]]
    set y0 [microns [$box yMin]]
    set x1 [microns [$box xMax]]
    set y1 [microns [$box yMax]]
    if {[$macro getOrient] ni {R0 MY}} {
        lappend faults "[$macro getName] turned [$macro getOrient]"
        continue
    }
    if {[pin_edge $macro] eq "west"} {
        set channel [list [expr {$x0 - $channel_width}] $y0 $x0 $y1]
    } else {
        set channel [list $x1 $y0 [expr {$x1 + $channel_width}] $y1]
    }
    lassign $channel cx0 cy0 cx1 cy1
    if {$cx0 < $core_x0 || $cx1 > $core_x1} {
        lappend faults "[$macro getName] faces the core edge"
    }
    foreach other $macros {
        if {$other eq $macro} { continue }
        set obox [$other getBBox]
        if {[microns [$obox xMin]] < $cx1 && [microns [$obox xMax]] > $cx0 &&
            [microns [$obox yMin]] < $cy1 && [microns [$obox yMax]] > $cy0} {
            lappend faults "[$other getName] in the channel of [$macro getName]"
        }
    }
}

# Buffer macros: two to a slice, stacked, about 20 um above the south edge.
# Count macros: pin edges facing each other.
for {set link 0} {$link < 4} {incr link} {
    set column {}
    foreach macro $macros {
        set box [$macro getBBox]
        set x0 [microns [$box xMin]]
        if {[[$macro getMaster] getName] eq "fakeregfile_128x64" &&
            $x0 >= $core_x0 + $link * $slice_width && $x0 < $core_x0 + ($link + 1) * $slice_width} {
            lappend column [list $x0 [microns [$box yMin]] [microns [$box yMax]]]
        }
    }
    set column [lsort -real -index 1 $column]
    if {[llength $column] != 2} {
        lappend faults "slice $link holds [llength $column] buffer macros"
        continue
    }
    lassign $column lower upper
    if {[lindex $lower 0] != [lindex $upper 0] || [lindex $upper 1] - [lindex $lower 2] > 2 * $halo_y} {
        lappend faults "slice $link buffer macros are not one column"
    }
    set height [expr {[lindex $lower 1] - $core_y0}]
    if {$height < 15.0 || $height > 25.0} {
        lappend faults [format "slice %d buffer macros %.1f um above the south edge" $link $height]
    }
}
set counts {}
foreach macro $macros {
    if {[[$macro getMaster] getName] eq "fakeregfile_64x64"} {
        lappend counts [list [microns [[$macro getBBox] xMin]] [pin_edge $macro]]
    }
}
set counts [lsort -real -index 0 $counts]
if {[llength $counts] != 2 || [lindex $counts 0 1] ne "east" || [lindex $counts 1 1] ne "west"} {
    lappend faults "count macros do not face each other: $counts"
}
verdict macros [expr {$faults eq {}}] "[llength $macros] macros, R0 or MY, pins on a ${channel_width} um channel [lrange $faults 0 2]"

# ------------------------------------------------------------------------------
# Scan chains
# ------------------------------------------------------------------------------

source [file join [file dirname [info script]] domains.tcl]
set chain_plan  {core_clk 5 phy0_clk 1 phy1_clk 1 ring_clk 1}
set domain_of   [register_domains [dict keys $chain_plan]]
set first_stage [first_stages $domain_of]

# The scan input or output port that a net reaches through buffers and
# inverters
proc next_in_chain {net} {
    set found {}
    set nets [list $net]
    for {set level 0} {$level < 8 && $nets ne {}} {incr level} {
        set next {}
        foreach net $nets {
            foreach bterm [$net getBTerms] {
                if {[string match {scan_out*} [$bterm getName]]} {
                    lappend found $bterm
                }
            }
            foreach iterm [$net getITerms] {
                if {![$iterm isInputSignal]} { continue }
                set inst [$iterm getInst]
                if {[string match {SDF*} [[$inst getMaster] getName]]} {
                    if {[[$iterm getMTerm] getName] eq "SI"} {
                        lappend found $inst
                    }
                    continue
                }
                set outputs {}
                set inputs 0
                foreach pin [$inst getITerms] {
                    if {[$pin isInputSignal]} { incr inputs }
                    if {[$pin isOutputSignal] && [$pin getNet] ne "NULL"} { lappend outputs [$pin getNet] }
                }
                if {$inputs == 1 && ![[$inst getMaster] isBlock]} {
                    lappend next {*}$outputs
                }
            }
        }
        set nets $next
    }
    return $found
}

set faults {}
set chained [dict create]
set domains_seen {}
for {set index 0} {[$block findBTerm "scan_in\[$index\]"] ne "NULL"} {incr index} {
    set net    [[$block findBTerm "scan_in\[$index\]"] getNet]
    set domain {}
    set last   {}
    while {1} {
        set next [next_in_chain $net]
        if {[llength $next] != 1} {
            lappend faults "chain $index breaks after [llength [dict keys $chained]] flops"
            break
        }
        set next [lindex $next 0]
        if {[$next getTypeName] eq "dbBTerm"} {
            if {[$next getName] ne "scan_out\[$index\]"} {
                lappend faults "chain $index ends at [$next getName]"
            }
            break
        }
        if {[dict exists $chained [$next getName]]} {
            lappend faults "chain $index loops at [$next getName]"
            break
        }
        dict set chained [$next getName] $index
        set flop_domain [dict get $domain_of [$next getName]]
        if {$domain eq {}} {
            set domain $flop_domain
        } elseif {$flop_domain ne $domain} {
            lappend faults "chain $index crosses from $domain to $flop_domain at [$next getName]"
        }
        set last $next
        set net [[$next findITerm QN] getNet]
    }
    if {$last ne {} && [dict exists $first_stage [$last getName]]} {
        lappend faults "chain $index ends on the synchronizer stage [$last getName]"
    }
    lappend domains_seen $domain
}
set wanted {}
dict for {domain count} $chain_plan {
    lappend wanted {*}[lrepeat $count $domain]
}
if {[lsort $domains_seen] ne [lsort $wanted]} {
    lappend faults "chains by domain: $domains_seen"
}
foreach inst [$block getInsts] {
    if {[string match {SDF*} [[$inst getMaster] getName]]} {
        if {![dict exists $chained [$inst getName]]} {
            lappend faults "[$inst getName] is on no chain"
        }
        if {[clock_ports [[$inst findITerm SE] getNet]] ne "scan_en"} {
            lappend faults "[$inst getName] takes its scan enable from elsewhere"
        }
    }
}
verdict chains [expr {$faults eq {}}] "[llength $domains_seen] chains, [dict size $chained] flops [lrange $faults 0 2]"

# ------------------------------------------------------------------------------
# Settings
# ------------------------------------------------------------------------------

set tech   [ord::get_db_tech]
set bottom [[$tech findLayer M1] getRoutingLevel]
set top    [[$tech findLayer M7] getRoutingLevel]
set faults {}
foreach variable {MIN_ROUTING_LAYER MAX_ROUTING_LAYER} {
    set level [[$tech findLayer $::env($variable)] getRoutingLevel]
    if {$level < $bottom || $level > $top} {
        lappend faults "$variable $::env($variable)"
    }
}
if {$::env(MAX_ROUTING_LAYER) ne "M7"} {
    lappend faults "MAX_ROUTING_LAYER $::env(MAX_ROUTING_LAYER)"
}
foreach net [$block getNets] {
    foreach swire [$net getSWires] {
        foreach wire [$swire getWires] {
            if {[$wire getTechLayer] ne "NULL" && [[$wire getTechLayer] getRoutingLevel] > $top} {
                lappend faults "[$net getName] on [[$wire getTechLayer] getName]"
                break
            }
        }
    }
}
foreach bterm [$block getBTerms] {
    foreach bpin [$bterm getBPins] {
        foreach box [$bpin getBoxes] {
            if {[[$box getTechLayer] getRoutingLevel] > $top} {
                lappend faults "[$bterm getName] on [[$box getTechLayer] getName]"
            }
        }
    }
}
if {[lsearch -glob $::env(DONT_USE_CELLS) DFFHQx4*] < 0} {
    lappend faults "DFFHQx4 may be used"
}
verdict layers [expr {$faults eq {}}] "signals and supplies on M1 to M7 [lrange $faults 0 2]"

if {$::failures > 0} {
    error "$::failures floorplan checks failed"
}
puts "Floorplan checks passed"
