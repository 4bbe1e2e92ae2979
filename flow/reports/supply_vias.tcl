# ==============================================================================
# supply_vias.tcl    macro supply bars and nearby rails joined to the grid
# ==============================================================================

source $::env(SCRIPTS_DIR)/load.tcl
source [file join [file dirname [info script]] common.tcl]

set stage [load_stage]

set block [ord::get_db_block]
set dbu   [$block getDbUnitsPerMicron]

# A macro's supply pins are bars on the layer below the first strap layer, and
# each must carry a via up. A rail beside a macro must have a via up at least
# every two pitches of the core straps, as every rail away from the macros has.
set bar_layer      M4
set rail_layer     M2
set strap_pitch    5.4
set rail_reach     [expr {2 * $strap_pitch}]
set beside_margin  3.0

proc um {value} {
    return [expr {double($value) / $::dbu}]
}

# ------------------------------------------------------------------------------
# Supply shapes
# ------------------------------------------------------------------------------

# Via centres by net and bottom layer, and the rails, from the special wiring
proc via_bottom_layer {box} {
    if {[set via [$box getTechVia]] ne "NULL"} {
        return [[$via getBottomLayer] getName]
    }
    return [[[$box getBlockVia] getBottomLayer] getName]
}

set supply_nets {}
foreach net [$block getNets] {
    if {[$net getSigType] ni {POWER GROUND}} { continue }
    set name [$net getName]
    lappend supply_nets $name
    set vias($name,$bar_layer)  {}
    set vias($name,$rail_layer) {}
    set rails($name) {}
    foreach swire [$net getSWires] {
        foreach box [$swire getWires] {
            if {[$box isVia]} {
                set layer [via_bottom_layer $box]
                if {$layer eq $bar_layer || $layer eq $rail_layer} {
                    lappend vias($name,$layer) [list [expr {([$box xMin] + [$box xMax]) / 2}] \
                                                     [expr {([$box yMin] + [$box yMax]) / 2}]]
                }
            } elseif {[[$box getTechLayer] getName] eq $rail_layer && [$box getWireShapeType] eq "FOLLOWPIN"} {
                lappend rails($name) [list [$box xMin] [$box yMin] [$box xMax] [$box yMax]]
            }
        }
    }
}
if {$supply_nets eq {}} {
    error "no supply net in the database"
}

proc vias_inside {net layer x0 y0 x1 y1} {
    set count 0
    foreach point $::vias($net,$layer) {
        lassign $point x y
        if {$x >= $x0 && $x <= $x1 && $y >= $y0 && $y <= $y1} {
            incr count
        }
    }
    return $count
}

# ------------------------------------------------------------------------------
# Macro bars
# ------------------------------------------------------------------------------

set lines {}
set bars_total   0
set bars_missing 0
set missing_lines {}
lappend lines "Supply vias of miastko_ilb at $stage"
lappend lines ""
lappend lines [format "%-40s %-4s %5s %9s %8s" macro net bars "with via" without]
set macros {}
foreach inst [$block getInsts] {
    if {[[$inst getMaster] isBlock]} {
        lappend macros $inst
    }
}
if {$macros eq {}} {
    error "no macro in the database"
}
foreach inst [lsort -command {apply {{a b} {string compare [$a getName] [$b getName]}}} $macros] {
    set transform [$inst getTransform]
    foreach mterm [[$inst getMaster] getMTerms] {
        if {[$mterm getSigType] ni {POWER GROUND}} { continue }
        set net [[$inst findITerm [$mterm getName]] getNet]
        if {$net eq "NULL"} {
            error "[$inst getName]/[$mterm getName] is on no net"
        }
        set net [$net getName]
        set bars 0
        set joined 0
        foreach mpin [$mterm getMPins] {
            foreach geometry [$mpin getGeometry] {
                if {[$geometry getTechLayer] eq "NULL" || [[$geometry getTechLayer] getName] ne $bar_layer} { continue }
                set rect [$geometry getBox]
                $transform apply $rect
                incr bars
                if {[vias_inside $net $bar_layer [$rect xMin] [$rect yMin] [$rect xMax] [$rect yMax]] > 0} {
                    incr joined
                } else {
                    lappend missing_lines [format "  %s %s bar %.3f %.3f %.3f %.3f" [$inst getName] $net \
                        [um [$rect xMin]] [um [$rect yMin]] [um [$rect xMax]] [um [$rect yMax]]]
                }
            }
        }
        if {$bars == 0} {
            error "[$inst getName] has no $bar_layer bar of $net"
        }
        incr bars_total $bars
        incr bars_missing [expr {$bars - $joined}]
        lappend lines [format "%-40s %-4s %5d %9d %8d" [$inst getName] $net $bars $joined [expr {$bars - $joined}]]
    }
}

# ------------------------------------------------------------------------------
# Rails beside the macros
# ------------------------------------------------------------------------------

# A rail counts as beside a macro when it comes within the margin of the
# macro's outline. Its stretches without a via are measured from its ends too,
# and each is told with the macro beside its middle.
set margin [expr {round($beside_margin * $dbu)}]
set grown {}
foreach inst $macros {
    set box [$inst getBBox]
    lappend grown [list $inst [expr {[$box xMin] - $margin}] [expr {[$box yMin] - $margin}] \
                              [expr {[$box xMax] + $margin}] [expr {[$box yMax] + $margin}]]
}

proc macro_beside {x0 y0 x1 y1} {
    set best ""
    set best_distance {}
    foreach entry $::grown {
        lassign $entry inst mx0 my0 mx1 my1
        if {$x1 < $mx0 || $x0 > $mx1 || $y1 < $my0 || $y0 > $my1} { continue }
        set distance [expr {abs(($x0 + $x1) - ($mx0 + $mx1))}]
        if {$best eq "" || $distance < $best_distance} {
            set best $inst
            set best_distance $distance
        }
    }
    return $best
}

set rails_checked 0
set rails_missing 0
foreach net $supply_nets {
    foreach rail $rails($net) {
        lassign $rail rx0 ry0 rx1 ry1
        if {[macro_beside $rx0 $ry0 $rx1 $ry1] eq ""} { continue }
        incr rails_checked
        set positions [list $rx0 $rx1]
        foreach point $vias($net,$rail_layer) {
            lassign $point x y
            if {$y >= $ry0 && $y <= $ry1 && $x >= $rx0 && $x <= $rx1} {
                lappend positions $x
            }
        }
        set positions [lsort -integer $positions]
        set previous [lindex $positions 0]
        foreach x [lrange $positions 1 end] {
            set inst [macro_beside $previous $ry0 $x $ry1]
            if {[um [expr {$x - $previous}]] > $rail_reach && $inst ne ""} {
                incr rails_missing
                lappend missing_lines [format "  %s rail at y %.3f beside %s: no via from x %.3f to %.3f" \
                    $net [um [expr {($ry0 + $ry1) / 2}]] [$inst getName] [um $previous] [um $x]]
            }
            set previous $x
        }
    }
}

# ------------------------------------------------------------------------------
# Verdict
# ------------------------------------------------------------------------------

lappend lines ""
lappend lines [format "%d of %d bars on %s carry no via up" $bars_missing $bars_total $bar_layer]
lappend lines [format "%d stretches over %.1f um without a via on %d rails beside the macros" \
                   $rails_missing $rail_reach $rails_checked]
if {$missing_lines ne {}} {
    lappend lines "Not joined:"
    lappend lines {*}$missing_lines
}
lappend lines ""
set failures {}
if {$bars_missing > 0}  { lappend failures bars }
if {$rails_missing > 0} { lappend failures rails }
lappend lines [format "supply vias: %s (%d bars, %d rail stretches without a via)" \
                   [expr {$failures eq {} ? "PASS" : "FAIL"}] $bars_missing $rails_missing]

finish_report supply_vias $lines $failures
