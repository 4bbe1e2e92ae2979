# ==============================================================================
# place_report.tcl    checks, congestion and SS timing after placement
# ==============================================================================

source $::env(SCRIPTS_DIR)/load.tcl
load_design 3_place.odb 3_place.sdc

# ------------------------------------------------------------------------------
# Legality and supplies
# ------------------------------------------------------------------------------

check_placement -verbose
foreach net {VDD VSS} {
    check_power_grid -net $net -error_file $::env(REPORTS_DIR)/grid_$net.rpt
}

# supply pins on no net or on the wrong one
set floating {}
foreach inst [[ord::get_db_block] getInsts] {
    foreach iterm [$inst getITerms] {
        set type [$iterm getSigType]
        if {$type ni {POWER GROUND}} { continue }
        if {[$iterm getNet] eq "NULL" || [[$iterm getNet] getSigType] ne $type} {
            lappend floating "[$inst getName]/[[$iterm getMTerm] getName]"
        }
    }
}
if {$floating ne {}} {
    error "[llength $floating] supply pins are not on their supply, such as [lrange $floating 0 4]"
}

# endpoints that scan stitching added
source [file join [file dirname [info script]] check_setup.tcl]

# ------------------------------------------------------------------------------
# Timing per clock
# ------------------------------------------------------------------------------

estimate_parasitics -placement

set timing_report $::env(REPORTS_DIR)/placed_timing.rpt
set channel [open $timing_report w]
puts $channel "Placed timing of miastko_ilb, corner $::env(CORNERS), ideal clocks, placement parasitics"
puts $channel ""
puts $channel [format "%-10s %10s %12s %10s" clock "WNS (ps)" "TNS (ps)" failing]
set clocks {}
foreach clock [all_clocks] {
    lappend clocks [get_name $clock]
}
foreach clock [lsort $clocks] {
    set worst [find_timing_paths -path_delay max -path_group $clock -group_path_count 1]
    if {$worst eq {}} {
        puts $channel [format "%-10s %10s %12s %10s" $clock - - -]
        continue
    }
    set failing [find_timing_paths -path_delay max -path_group $clock -slack_max 0 \
                     -group_path_count 1000000 -endpoint_path_count 1]
    set total 0.0
    foreach path $failing {
        set total [expr {$total + [get_property $path slack]}]
    }
    puts $channel [format "%-10s %10.1f %12.1f %10d" $clock [get_property $worst slack] $total [llength $failing]]
}

puts $channel [format "%-10s %10.1f" "all groups" [sta::worst_slack -max]]

puts $channel "\nWorst paths by clock"
foreach clock [lsort $clocks] {
    puts $channel "\n$clock"
    foreach path [find_timing_paths -path_delay max -path_group $clock -group_path_count 10 -endpoint_path_count 1] {
        puts $channel [format "  %8.1f  %-50s -> %s" [get_property $path slack] \
                           [get_full_name [get_property $path startpoint]] \
                           [get_full_name [get_property $path endpoint]]]
    }
}
close $channel

report_checks -path_delay max -group_path_count 1 -format full_clock_expanded -fields {slew cap fanout} \
    >> $timing_report

# ------------------------------------------------------------------------------
# Congestion
# ------------------------------------------------------------------------------

global_route -allow_congestion -verbose -congestion_report_file $::env(REPORTS_DIR)/placed_congestion.rpt
report_design_area

# ------------------------------------------------------------------------------
# Threshold voltages
# ------------------------------------------------------------------------------

set flavours [dict create R 0 L 0 SL 0]
set cells 0
foreach inst [[ord::get_db_block] getInsts] {
    if {[[$inst getMaster] getType] in {CORE_WELLTAP ENDCAP}} { continue }
    if {[regexp {_ASAP7_75t_(R|L|SL)$} [[$inst getMaster] getName] -> flavour]} {
        dict incr flavours $flavour
        incr cells
    }
}
set channel [open $timing_report a]
puts $channel "\nCells by threshold voltage"
dict for {flavour count} $flavours {
    puts $channel [format "  %-3s %7d  %5.1f%%" ${flavour}VT $count [expr {100.0 * $count / $cells}]]
}
close $channel

puts [exec cat $timing_report]
