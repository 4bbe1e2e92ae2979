# ==============================================================================
# timing_eco.tcl    last timing repair on the routed layout
# ==============================================================================

source $::env(SCRIPTS_DIR)/load.tcl
load_design $::env(ECO_START).odb $::env(ECO_START).sdc
source [file join [file dirname [info script]] reports slack.tcl]

set block [ord::get_db_block]

proc cell_record {} {
    set cells [dict create]
    foreach inst [[ord::get_db_block] getInsts] {
        set master [$inst getMaster]
        if {[$master getType] eq "CORE_SPACER"} { continue }
        dict set cells [$inst getName] [list [$master getName] {*}[$inst getLocation] [$inst getOrient]]
    }
    return $cells
}

set cells_before [cell_record]

# ------------------------------------------------------------------------------
# Routed parasitics
# ------------------------------------------------------------------------------

define_process_corner -ext_model_index 0 X
extract_parasitics -ext_model_file $::env(RCX_RULES)
set spef $::env(RESULTS_DIR)/$::env(ECO_START).spef
write_spef $spef
read_spef $spef
read_spef -name routed $spef

slack_table "Slack of the routed layout" $::env(REPORTS_DIR)/6_eco_slack_before.rpt

# ------------------------------------------------------------------------------
# Register spread of the core tree
# ------------------------------------------------------------------------------

# A tree leaf or clock gate whose earliest core register stands more than ECO_CLOCK_SPREAD
# ps ahead of the latest core register, and whose latest one 15 ps ahead of
# it, takes the RVT cell of its size, which has the same footprint and pins.
# The registers that the tree builder left early so come later without
# moving the latest. Where the spread does not shrink, the cells go back.
source [file join [file dirname [info script]] reports common.tcl]
set slow_corner [lindex $::env(CORNERS) 0]

proc core_register_latencies {corner} {
    set latencies [dict create]
    foreach sink [dict get [clock_sinks] core_clk] {
        lassign $sink inst pin_name
        if {[[$inst getMaster] isBlock]} { continue }
        set latency [rise_latency [get_pins [$inst getName]/$pin_name] core_clk $corner]
        if {$latency eq {}} {
            error "[$inst getName]/$pin_name gets no rising edge of core_clk"
        }
        dict set latencies $inst $latency
    }
    return $latencies
}

set latencies [core_register_latencies $slow_corner]
set latest    [tcl::mathfunc::max {*}[dict values $latencies]]
set bound     [expr {$latest - $::env(ECO_CLOCK_SPREAD)}]
set early     [dict create]
dict for {inst latency} $latencies {
    set net [[$inst findITerm CLK] getNet]
    foreach iterm [$net getITerms] {
        if {[$iterm isOutputSignal]} {
            dict lappend early [$iterm getInst] $latency
        }
    }
}
set slowed {}
dict for {leaf sink_latencies} $early {
    set master [[$leaf getMaster] getName]
    if {![regexp {^((?:BUF|ICG)\w+_ASAP7_75t)_(L|SL)$} $master -> base]} { continue }
    if {[tcl::mathfunc::min {*}$sink_latencies] >= $bound} { continue }
    if {[tcl::mathfunc::max {*}$sink_latencies] >= $latest - 15.0} { continue }
    $leaf swapMaster [[ord::get_db] findMaster ${base}_R]
    lappend slowed [list $leaf $master]
}
proc spread {latencies} {
    return [expr {[tcl::mathfunc::max {*}[dict values $latencies]] - [tcl::mathfunc::min {*}[dict values $latencies]]}]
}
set before_spread [spread $latencies]
set after_spread  [spread [core_register_latencies $slow_corner]]
puts [format "Core register spread at %s: %.1f ps before, %.1f ps with %d leaves on RVT cells: %s" \
          $slow_corner $before_spread $after_spread [llength $slowed] [lmap entry $slowed {[lindex $entry 0] getName}]]
if {$after_spread >= $before_spread} {
    foreach entry $slowed {
        lassign $entry leaf master
        $leaf swapMaster [[ord::get_db] findMaster $master]
    }
    puts "Leaves back on their cells"
}

# ------------------------------------------------------------------------------
# Repair
# ------------------------------------------------------------------------------

# Only ends under the margins change, and no start cell moves. Setup is
# repaired only where it fails, since the flow leaves it met.
remove_fillers
global_route -start_incremental

repair_timing -hold -hold_margin $::env(ECO_HOLD_MARGIN) -hold_missed_only -skip_cell_moves -verbose

set setup_worst [find_timing_paths -path_delay max -group_path_count 1 -sort_by_slack]
if {$setup_worst ne {} && [get_property [lindex $setup_worst 0] slack] < 0.0} {
    repair_timing -setup -setup_margin 0 -few_cells -skip_cell_moves -verbose
}

# Shift hold comes last, since the shift constraints replace the functional
# ones in this session.
set ::clock_tree_built 1
read_sdc -mode shift $::env(ECO_SHIFT_SDC)
define_scene shift_fast -mode shift -liberty $::env(FAST_LIB_FILES) -spef routed
define_scene shift_slow -mode shift -liberty $::env(SLOW_LIB_FILES) -spef routed
set_mode shift
set_propagated_clock [all_clocks]

puts "Shift hold before the change"
report_worst_slack -min
repair_timing -hold -hold_margin $::env(ECO_SHIFT_HOLD_MARGIN) -hold_missed_only -skip_cell_moves -verbose
puts "Shift hold after the change"
report_worst_slack -min
report_worst_slack -max

# ------------------------------------------------------------------------------
# Placement and routing of the change
# ------------------------------------------------------------------------------

# Start cells are locked, so only the new and resized cells are legalized.
set locked {}
foreach inst [$block getInsts] {
    if {[dict exists $cells_before [$inst getName]] && [$inst getPlacementStatus] eq "PLACED"} {
        set entry [dict get $cells_before [$inst getName]]
        if {[lindex $entry 0] eq [[$inst getMaster] getName]} {
            $inst setPlacementStatus LOCKED
            lappend locked $inst
        }
    }
}
detailed_placement
foreach inst $locked {
    $inst setPlacementStatus PLACED
}
check_placement -verbose

set added   {}
set resized {}
set moved   {}
set touched {}
foreach inst [$block getInsts] {
    set master [$inst getMaster]
    if {[$master getType] eq "CORE_SPACER"} { continue }
    set name [$inst getName]
    if {![dict exists $cells_before $name]} {
        lappend added $name
    } else {
        lassign [dict get $cells_before $name] old_master x y orient
        if {$old_master ne [$master getName]} {
            lappend resized $name
        } elseif {[list $x $y $orient] ne [list {*}[$inst getLocation] [$inst getOrient]]} {
            lappend moved $name
        } else {
            continue
        }
    }
    foreach iterm [$inst getITerms] {
        set net [$iterm getNet]
        if {$net ne "NULL" && [$net getSigType] ni {POWER GROUND}} {
            lappend touched $net
        }
    }
}
set removed 0
foreach name [dict keys $cells_before] {
    if {[$block findInst $name] eq "NULL"} {
        incr removed
    }
}
puts [format "Change: %d cells added, %d resized, %d moved, %d removed" \
          [llength $added] [llength $resized] [llength $moved] $removed]
if {$moved ne {} || $removed} {
    error "the change moved or removed start cells: [lrange $moved 0 9]"
}

set touched [lsort -unique $touched]
foreach net $touched {
    if {[$net getWire] ne "NULL"} {
        odb::dbWire_destroy [$net getWire]
    }
}
puts "Nets routed again: [llength $touched]"

global_route -end_incremental
detailed_route -output_drc $::env(REPORTS_DIR)/6_eco_drc.rpt -bottom_routing_layer $::env(MIN_ROUTING_LAYER) \
    -top_routing_layer $::env(MAX_ROUTING_LAYER) -verbose 0
set channel [open $::env(REPORTS_DIR)/6_eco_drc.rpt]
set violations [regexp -all -line {^\s*violation type:} [read $channel]]
close $channel
puts "Router violations after the change: $violations"
if {$violations} {
    error "the change leaves $violations routing violations"
}

filler_placement $::env(FILL_CELLS)
global_connect
check_placement -verbose

orfs_write_db $::env(RESULTS_DIR)/6_1_fill.odb
