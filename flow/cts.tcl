# ==============================================================================
# cts.tcl    clock roots and macro clock pins before the tree
# ==============================================================================

set block [ord::get_db_block]
set dbu   [$block getDbUnitsPerMicron]

proc is_register {inst} {
    return [regexp {^(DFF|SDF|DHL|DLL)} [[$inst getMaster] getName]]
}

proc output_iterms {inst} {
    set outputs {}
    foreach iterm [$inst getITerms] {
        if {[$iterm isOutputSignal] && [$iterm getNet] ne "NULL"} {
            lappend outputs $iterm
        }
    }
    return $outputs
}

# ------------------------------------------------------------------------------
# Clock roots
# ------------------------------------------------------------------------------

# Each root holds the cells from a functional clock pin to its clock gate: any
# port buffer, the scan mux and the mux select inverter. The root gate is the
# gate on the mux output that belongs to the same root instance; a root whose
# gated branch has no loads keeps no gate in the netlist.
proc fanout {net} {
    return [expr {[llength [$net getITerms]] - 1}]
}

proc top_instance {inst} {
    return [lindex [split [$inst getName] ./] 0]
}

proc root_cells {port_net} {
    set cells {}
    set net $port_net
    for {set level 0} {$level < 4} {incr level} {
        set next {}
        set gates {}
        foreach iterm [$net getITerms] {
            if {![$iterm isInputSignal]} { continue }
            set inst [$iterm getInst]
            if {[is_register $inst] || [[$inst getMaster] isBlock]} { continue }
            if {[string match {ICG*} [[$inst getMaster] getName]]} {
                lappend gates $inst
            } else {
                lappend next $inst
            }
        }
        set next [lsort -unique $next]
        if {$gates ne {} || $next eq {}} { break }
        if {[llength $next] != 1} {
            error "[$port_net getName] reaches [llength $next] cells before its clock gate"
        }
        set inst [lindex $next 0]
        lappend cells $inst
        set net [[lindex [output_iterms $inst] 0] getNet]
    }
    if {$cells eq {}} {
        error "[$port_net getName] reaches no clock mux"
    }
    set mux [lindex $cells end]
    foreach inst $cells {
        foreach iterm [$inst getITerms] {
            if {![$iterm isInputSignal] || [$iterm getNet] eq "NULL" || [fanout [$iterm getNet]] != 1} { continue }
            foreach source [[$iterm getNet] getITerms] {
                set driver [$source getInst]
                if {[$source isOutputSignal] && [string match {INV*} [[$driver getMaster] getName]]} {
                    lappend cells $driver
                }
            }
        }
    }
    foreach gate $gates {
        if {[top_instance $gate] eq [top_instance $mux]} {
            lappend cells $gate
        }
    }
    return $cells
}

# A point inside the core, straight in from the pin's edge.
proc inside_point {bterm distance} {
    set block [ord::get_db_block]
    set dbu   [$block getDbUnitsPerMicron]
    set core  [$block getCoreArea]
    set pin   [$bterm getBBox]
    set x [expr {([$pin xMin] + [$pin xMax]) / 2}]
    set y [expr {([$pin yMin] + [$pin yMax]) / 2}]
    set step [expr {round($distance * $dbu)}]
    set x [expr {min(max($x, [$core xMin] + $step), [$core xMax] - $step)}]
    set y [expr {min(max($y, [$core yMin] + $step), [$core yMax] - $step)}]
    return [list $x $y]
}

set roots {}
foreach clock [all_clocks] {
    foreach source [get_property $clock sources] {
        set bterm [$block findBTerm [get_full_name $source]]
        if {$bterm eq "NULL" || [$bterm getNet] eq "NULL"} {
            error "clock [get_name $clock] has no port net"
        }
        set cells [root_cells [$bterm getNet]]
        lassign [inside_point $bterm 2.0] x y
        foreach inst $cells {
            $inst setLocation $x $y
            $inst setPlacementStatus PLACED
        }
        lappend roots [list [get_name $clock] $bterm $cells]
    }
}
detailed_placement

puts "Clock roots, distance from the clock pin"
foreach root $roots {
    lassign $root clock bterm cells
    set pin [$bterm getBBox]
    foreach inst $cells {
        set box [$inst getBBox]
        set distance [expr {(abs(([$box xMin] + [$box xMax] - [$pin xMin] - [$pin xMax]) / 2.0) +
                             abs(([$box yMin] + [$box yMax] - [$pin yMin] - [$pin yMax]) / 2.0)) / $dbu}]
        puts [format "  %-10s %-36s %-22s %6.2f um" $clock [$inst getName] [[$inst getMaster] getName] $distance]
        $inst setPlacementStatus FIRM
    }
}

# ------------------------------------------------------------------------------
# Clock wires
# ------------------------------------------------------------------------------

set_wire_rc -clock -layer M5

# ------------------------------------------------------------------------------
# Macro clock pins
# ------------------------------------------------------------------------------

# The tree builder would put the macros on a branch of their own. Their clock
# pins are taken off the tree here and hung on the register tree afterwards.
set ::macro_clock_pins {}
foreach inst [$block getInsts] {
    if {![[$inst getMaster] isBlock]} { continue }
    foreach iterm [$inst getITerms] {
        set net [$iterm getNet]
        if {$net eq "NULL" || [$iterm getSigType] in {POWER GROUND}} { continue }
        set pin [get_pins [$inst getName]/[[$iterm getMTerm] getName]]
        if {![get_property $pin is_clock]} { continue }
        lappend ::macro_clock_pins [list [$inst getName] [[$iterm getMTerm] getName] [$net getName]]
        $iterm disconnect
    }
}
puts "Macro clock pins taken off the tree: [llength $::macro_clock_pins]"
if {$::macro_clock_pins eq {}} {
    error "no macro clock pin found"
}
