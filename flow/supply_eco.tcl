# ==============================================================================
# supply_eco.tcl    metal-only join of macro bars and rails
# ==============================================================================

source $::env(SCRIPTS_DIR)/load.tcl
load_design $::env(ECO_START).odb $::env(ECO_START).sdc

set block [ord::get_db_block]
set dbu   [$block getDbUnitsPerMicron]

set bar_layer     M4
set strap_layer   M5
set cross_layer   M6
set rail_layer    M2
set strap_pitch   5.4
set rail_reach    [expr {2 * $strap_pitch}]

proc um {value} {
    return [format %.3f [expr {double($value) / $::dbu}]]
}

proc dbu {microns} {
    return [expr {round($microns * $::dbu)}]
}

# ------------------------------------------------------------------------------
# Placement before the change
# ------------------------------------------------------------------------------

proc placement_record {} {
    set record {}
    foreach inst [[ord::get_db_block] getInsts] {
        lappend record [list [$inst getName] [[$inst getMaster] getName] {*}[$inst getLocation] \
                             [$inst getOrient] [$inst getPlacementStatus]]
    }
    return [lsort $record]
}
set placement_before [placement_record]

global_route -start_incremental

# ------------------------------------------------------------------------------
# Supply shapes
# ------------------------------------------------------------------------------

proc via_of {box} {
    if {[set via [$box getTechVia]] ne "NULL"} {
        return $via
    }
    return [$box getBlockVia]
}

# A via's origin, from its box and the outline of its definition
proc origin {box} {
    set outline [[via_of $box] getBBox]
    return [list [expr {[$box xMin] - [$outline xMin]}] [expr {[$box yMin] - [$outline yMin]}]]
}

set supply_nets {}
foreach net [$block getNets] {
    if {[$net getSigType] ni {POWER GROUND}} { continue }
    set name [$net getName]
    lappend supply_nets $name
    foreach key {stripes,M5 stripes,M6 rails vias pads} {
        set shapes($name,$key) {}
    }
    foreach swire [$net getSWires] {
        foreach box [$swire getWires] {
            if {[$box isVia]} {
                lappend shapes($name,vias) [list {*}[origin $box] [[[via_of $box] getBottomLayer] getName] [via_of $box]]
                continue
            }
            set layer [[$box getTechLayer] getName]
            set rect  [list [$box xMin] [$box yMin] [$box xMax] [$box yMax]]
            if {$layer eq $rail_layer && [$box getWireShapeType] eq "FOLLOWPIN"} {
                lappend shapes($name,rails) $rect
            } elseif {$layer in [list $strap_layer $cross_layer] && [$box getWireShapeType] eq "STRIPE"} {
                lappend shapes($name,stripes,$layer) $rect
            } elseif {$layer in {M3 M4}} {
                lappend shapes($name,pads) [list $layer {*}$rect [$box getWireShapeType]]
            }
        }
    }
    set eco_wire($name) [odb::dbSWire_create $net ROUTED]
}

# Vias of a net whose centre lies in a box, on a bottom layer
proc vias_in {net layer x0 y0 x1 y1} {
    set found {}
    foreach via $::shapes($net,vias) {
        lassign $via x y bottom object
        if {$bottom eq $layer && $x >= $x0 && $x <= $x1 && $y >= $y0 && $y <= $y1} {
            lappend found $via
        }
    }
    return $found
}

# New shapes, kept for the search of signal wires in their way
set added {}

proc add_wire {net layer x0 y0 x1 y1} {
    set tech_layer [[ord::get_db_tech] findLayer $layer]
    odb::dbSBox_create $::eco_wire($net) $tech_layer $x0 $y0 $x1 $y1 STRIPE
    lappend ::added [list $layer $x0 $y0 $x1 $y1]
}

proc add_via {net via x y} {
    set box [odb::dbSBox_create $::eco_wire($net) $via $x $y STRIPE]
    foreach layer [list [$via getBottomLayer] [$via getTopLayer]] {
        set name [$layer getName]
        foreach shape [$via getBoxes] {
            if {[$shape getTechLayer] eq "NULL" || [[$shape getTechLayer] getName] ne $name} { continue }
            lappend ::added [list $name [expr {$x + [$shape xMin]}] [expr {$y + [$shape yMin]}] \
                                        [expr {$x + [$shape xMax]}] [expr {$y + [$shape yMax]}]]
        }
    }
}

# ------------------------------------------------------------------------------
# Macro columns
# ------------------------------------------------------------------------------

# Where two macros abut, each one's halo cut the other's grid, so its straps
# stop short of the shared edge. Each strap is carried across the gap, a via
# joins every bar under it, and the core's cross straps in the gap get vias.
set macros {}
foreach inst [$block getInsts] {
    if {[[$inst getMaster] isBlock]} {
        lappend macros $inst
    }
}

proc bars_of {inst net} {
    set bars {}
    set transform [$inst getTransform]
    foreach mterm [[$inst getMaster] getMTerms] {
        set iterm [$inst findITerm [$mterm getName]]
        if {[$iterm getNet] eq "NULL" || [[$iterm getNet] getName] ne $net} { continue }
        foreach mpin [$mterm getMPins] {
            foreach geometry [$mpin getGeometry] {
                if {[$geometry getTechLayer] eq "NULL" || [[$geometry getTechLayer] getName] ne $::bar_layer} { continue }
                set rect [$geometry getBox]
                $transform apply $rect
                lappend bars [list [$rect xMin] [$rect yMin] [$rect xMax] [$rect yMax]]
            }
        }
    }
    return $bars
}

set gaps_joined 0
set bars_joined 0
foreach lower $macros {
    set lower_box [$lower getBBox]
    foreach upper $macros {
        set upper_box [$upper getBBox]
        if {[$upper_box yMin] != [$lower_box yMax] || [$upper_box xMin] != [$lower_box xMin]
            || [$upper_box xMax] != [$lower_box xMax]} { continue }
        puts "Abutment of [$lower getName] and [$upper getName] at y [um [$upper_box yMin]]"
        foreach net $supply_nets {
            set bars [concat [bars_of $lower $net] [bars_of $upper $net]]
            foreach stripe $shapes($net,stripes,$strap_layer) {
                lassign $stripe x0 y0 x1 y1
                if {$x0 < [$lower_box xMin] || $x1 > [$lower_box xMax]} { continue }
                if {$y1 >= [$lower_box yMax] || $y1 < [$lower_box yMin]} { continue }
                set partner {}
                foreach other $shapes($net,stripes,$strap_layer) {
                    lassign $other ox0 oy0 ox1 oy1
                    if {$ox0 == $x0 && $ox1 == $x1 && $oy0 > [$upper_box yMin] && $oy0 < [$upper_box yMax]} {
                        set partner $other
                    }
                }
                if {$partner eq {}} { continue }
                set gap_bottom $y1
                set gap_top    [lindex $partner 1]
                set x [expr {($x0 + $x1) / 2}]

                # The strap's own vias to the bars give the via for the new ones.
                set templates [vias_in $net $bar_layer $x0 [$lower_box yMin] $x1 $gap_bottom]
                if {$templates eq {}} {
                    error "no $bar_layer via on the $net strap at x [um $x] over [$lower getName]"
                }
                set bar_via [lindex $templates 0 3]
                add_wire $net $strap_layer $x0 $gap_bottom $x1 $gap_top
                incr gaps_joined

                foreach bar $bars {
                    lassign $bar bx0 by0 bx1 by1
                    set y [expr {($by0 + $by1) / 2}]
                    if {$y <= $gap_bottom || $y >= $gap_top} { continue }
                    if {[vias_in $net $bar_layer $x0 $by0 $x1 $by1] ne {}} { continue }
                    add_via $net $bar_via $x $y
                    incr bars_joined
                }

                set templates [vias_in $net $strap_layer $x0 [$lower_box yMin] $x1 $gap_bottom]
                foreach cross $shapes($net,stripes,$cross_layer) {
                    lassign $cross cx0 cy0 cx1 cy1
                    if {$cx0 > $x0 || $cx1 < $x1 || $cy0 < $gap_bottom || $cy1 > $gap_top} { continue }
                    if {$templates eq {}} {
                        error "no $strap_layer via on the $net strap at x [um $x] over [$lower getName]"
                    }
                    add_via $net [lindex $templates 0 3] $x [expr {($cy0 + $cy1) / 2}]
                }
            }
        }
    }
}
puts "Straps carried across abutments: $gaps_joined, bars joined: $bars_joined"

# ------------------------------------------------------------------------------
# Rails beside the macros
# ------------------------------------------------------------------------------

# A rail that runs along the edge of a macro's grid region lost the vias of
# the core straps that stop at that edge. Such a strap is carried down or up
# to the rail, and the via stack that it has on its nearest rail of the same
# net is copied there.
set margin [dbu 3.0]
set rails_joined 0
foreach net $supply_nets {
    foreach rail $shapes($net,rails) {
        lassign $rail rx0 ry0 rx1 ry1
        set beside 0
        foreach inst $macros {
            set box [$inst getBBox]
            if {$rx1 >= [$box xMin] - $margin && $rx0 <= [$box xMax] + $margin
                && $ry1 >= [$box yMin] - $margin && $ry0 <= [$box yMax] + $margin} {
                set beside 1
            }
        }
        if {!$beside} { continue }
        set rail_y [expr {($ry0 + $ry1) / 2}]
        set positions [list $rx0 $rx1]
        foreach via [vias_in $net $rail_layer $rx0 $ry0 $rx1 $ry1] {
            lappend positions [lindex $via 0]
        }
        set positions [lsort -integer $positions]
        set previous [lindex $positions 0]
        foreach next [lrange $positions 1 end] {
            if {$next - $previous <= [dbu $rail_reach]} {
                set previous $next
                continue
            }
            foreach stripe $shapes($net,stripes,$strap_layer) {
                lassign $stripe x0 y0 x1 y1
                set x [expr {($x0 + $x1) / 2}]
                if {$x <= $previous || $x >= $next} { continue }
                if {$y0 > $ry1 && $y0 - $ry1 < [dbu 1.0]} {
                    set toward 1
                } elseif {$y1 < $ry0 && $ry0 - $y1 < [dbu 1.0]} {
                    set toward -1
                } else {
                    continue
                }

                # The stack on the strap's nearest rail of this net
                set nearest {}
                foreach other $shapes($net,rails) {
                    lassign $other ox0 oy0 ox1 oy1
                    set other_y [expr {($oy0 + $oy1) / 2}]
                    if {$ox0 > $x || $ox1 < $x || $other_y < $y0 || $other_y > $y1} { continue }
                    if {$nearest eq {} || abs($other_y - $rail_y) < abs($nearest - $rail_y)} {
                        set nearest $other_y
                    }
                }
                if {$nearest eq {}} {
                    error "the $net strap at x [um $x] crosses no rail of its net"
                }
                set shift [expr {$rail_y - $nearest}]
                set stack [vias_in $net M2 $x0 [expr {$nearest - [dbu 0.05]}] $x1 [expr {$nearest + [dbu 0.05]}]]
                foreach layer {M3 M4} {
                    lappend stack {*}[vias_in $net $layer $x0 [expr {$nearest - [dbu 0.05]}] $x1 [expr {$nearest + [dbu 0.05]}]]
                }
                if {[llength $stack] != 3} {
                    error "the $net strap at x [um $x] has [llength $stack] vias on its rail at y [um $nearest], not 3"
                }
                if {$toward > 0} {
                    add_wire $net $strap_layer $x0 [expr {$ry0 - [dbu 0.06]}] $x1 $y0
                } else {
                    add_wire $net $strap_layer $x0 $y1 $x1 [expr {$ry1 + [dbu 0.06]}]
                }
                foreach via $stack {
                    lassign $via vx vy bottom object
                    add_via $net $object $vx [expr {$vy + $shift}]
                }
                foreach pad $shapes($net,pads) {
                    lassign $pad layer px0 py0 px1 py1 type
                    set py [expr {($py0 + $py1) / 2}]
                    if {$px1 < $x0 - [dbu 0.2] || $px0 > $x1 + [dbu 0.2] || abs($py - $nearest) > [dbu 0.05]} { continue }
                    set tech_layer [[ord::get_db_tech] findLayer $layer]
                    odb::dbSBox_create $eco_wire($net) $tech_layer $px0 [expr {$py0 + $shift}] $px1 [expr {$py1 + $shift}] $type
                    lappend added [list $layer $px0 [expr {$py0 + $shift}] $px1 [expr {$py1 + $shift}]]
                }
                incr rails_joined
                puts "$net rail at y [um $rail_y] joined at x [um $x]"
            }
            set previous $next
        }
    }
}
puts "Rail stacks added: $rails_joined"

# ------------------------------------------------------------------------------
# Signal wires in the way
# ------------------------------------------------------------------------------

# A signal shape closer to a new shape than the wide-metal spacing, with a
# little to spare, is in the way, and its whole net is routed again.
set keep_clear [dbu 0.08]
set in_way {}
set shape [odb::dbShape]
foreach net [$block getNets] {
    if {[$net getSigType] in {POWER GROUND} || [set wire [$net getWire]] eq "NULL"} { continue }
    set iterator [odb::dbWireShapeItr]
    $iterator begin $wire
    set hit 0
    while {$hit eq "0" && [$iterator next $shape]} {
        if {[$shape isVia]} {
            set via [expr {[$shape getTechVia] ne "NULL" ? [$shape getTechVia] : [$shape getVia]}]
            set layers [list [[$via getBottomLayer] getName] [[$via getTopLayer] getName]]
        } else {
            set layers [list [[$shape getTechLayer] getName]]
        }
        foreach new $added {
            lassign $new new_layer x0 y0 x1 y1
            if {$new_layer ni $layers} { continue }
            if {[$shape xMax] > $x0 - $keep_clear && [$shape xMin] < $x1 + $keep_clear
                && [$shape yMax] > $y0 - $keep_clear && [$shape yMin] < $y1 + $keep_clear} {
                set hit [format "%s near the new %s at %.3f %.3f" [$net getName] $new_layer \
                             [um [expr {($x0 + $x1) / 2}]] [um [expr {($y0 + $y1) / 2}]]]
                break
            }
        }
    }
    if {$hit ne "0"} {
        lappend in_way [list $net $hit]
    }
}
puts "Signal nets in the way: [llength $in_way]"
foreach entry $in_way {
    lassign $entry net text
    puts "  $text"
    odb::dbWire_destroy [$net getWire]
}

global_route -end_incremental
detailed_route -skip_antennas -output_drc $::env(REPORTS_DIR)/6_eco_drc.rpt

# ------------------------------------------------------------------------------
# Placement after the change
# ------------------------------------------------------------------------------

if {[placement_record] ne $placement_before} {
    error "the change moved, added or removed a cell"
}

orfs_write_db $::env(RESULTS_DIR)/6_1_fill.odb
