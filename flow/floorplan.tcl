# ==============================================================================
# floorplan.tcl    outline, pins and macros of miastko_ilb
# ==============================================================================

set block [ord::get_db_block]

proc microns {value} {
    return [expr {double($value) / [[ord::get_db_block] getDbUnitsPerMicron]}]
}

set die  [$block getDieArea]
set core [$block getCoreArea]
set die_width   [microns [$die dx]]
set die_height  [microns [$die dy]]
set core_x0     [microns [$core xMin]]
set core_y0     [microns [$core yMin]]
set core_x1     [microns [$core xMax]]
set core_y1     [microns [$core yMax]]
set core_width  [expr {$core_x1 - $core_x0}]
set core_height [expr {$core_y1 - $core_y0}]

set row        [lindex [$block getRows] 0]
set site_width [microns [[$row getSite] getWidth]]
set row_height [microns [[$row getSite] getHeight]]

# ------------------------------------------------------------------------------
# Outline and utilization
# ------------------------------------------------------------------------------

# Flops count as the scan flops that replace them after the floorplan.
set cell_area  0.0
set macro_area 0.0
set flop_count 0
foreach inst [$block getInsts] {
    set master [$inst getMaster]
    set area   [expr {[microns [$master getWidth]] * [microns [$master getHeight]]}]
    if {[$master isBlock]} {
        set macro_area [expr {$macro_area + $area}]
        continue
    }
    set scan_name [regsub {^DFFHQNx([0-9])} [$master getName] {SDFHx\1}]
    if {$scan_name ne [$master getName]} {
        set scan_master [[ord::get_db] findMaster $scan_name]
        set area [expr {[microns [$scan_master getWidth]] * [microns [$scan_master getHeight]]}]
        incr flop_count
    }
    set cell_area [expr {$cell_area + $area}]
}

set target_utilization 0.54
set aspect_ratio       1.6
set core_area     [expr {$core_width * $core_height}]
set utilization   [expr {($cell_area + $macro_area) / $core_area}]
set needed_area   [expr {($cell_area + $macro_area) / $target_utilization}]
set needed_width  [expr {sqrt($needed_area / $aspect_ratio)}]
set needed_height [expr {$needed_width * $aspect_ratio}]

puts "Outline"
puts [format "  die                 %8.3f x %8.3f um  (%.3f:1)" $die_width $die_height [expr {$die_height / $die_width}]]
puts [format "  core                %8.3f x %8.3f um  (%.3f:1)" $core_width $core_height [expr {$core_height / $core_width}]]
puts [format "  cells with scan     %10.1f um2  (%d flops)" $cell_area $flop_count]
puts [format "  macros              %10.1f um2" $macro_area]
puts [format "  utilization         %10.1f %%" [expr {100.0 * $utilization}]]
puts [format "  core for %2.0f%% at %.1f:1  %8.3f x %8.3f um" [expr {100 * $target_utilization}] $aspect_ratio $needed_width $needed_height]

# ------------------------------------------------------------------------------
# Pins
# ------------------------------------------------------------------------------

# origin and pitch of a layer's tracks
proc track_grid {layer_name} {
    set layer [[ord::get_db_tech] findLayer $layer_name]
    set grid  [[ord::get_db_block] findTrackGrid $layer]
    if {[$layer getDirection] eq "VERTICAL"} {
        set pattern [$grid getGridPatternX 0]
    } else {
        set pattern [$grid getGridPatternY 0]
    }
    return [list [microns [lindex $pattern 0]] [microns [lindex $pattern 2]]]
}

# nearest track of a layer
proc on_track {layer position} {
    lassign [track_grid [$layer getName]] origin pitch
    return [expr {$origin + round(($position - $origin) / $pitch) * $pitch}]
}

proc port_names {pattern} {
    set names {}
    foreach bterm [[ord::get_db_block] getBTerms] {
        if {[string match $pattern [$bterm getName]]} {
            lappend names [$bterm getName]
        }
    }
    if {$names eq {}} {
        error "no port matches $pattern"
    }
    return [lsort -dictionary $names]
}

# ports spread evenly between two points of an edge
proc place_edge {edge names from to} {
    set tech       [ord::get_db_tech]
    set die_height [microns [[[ord::get_db_block] getDieArea] yMax]]
    set pin_length 0.240
    set step       [expr {($to - $from) / double([llength $names])}]
    set index 0
    foreach name $names {
        set position [expr {$from + ($index + 0.5) * $step}]
        if {$edge eq "west"} {
            set layer    [$tech findLayer M4]
            set location [list 0.0 [on_track $layer $position]]
            set size     [list $pin_length [microns [$layer getWidth]]]
        } else {
            set layer    [$tech findLayer M5]
            set location [list [on_track $layer $position] [expr {$edge eq "north" ? $die_height : 0.0}]]
            set size     [list [microns [$layer getWidth]] $pin_length]
        }
        place_pin -pin_name $name -layer [$layer getName] -location $location -pin_size $size -force_to_die_boundary
        incr index
    }
}

# north: request west, clock and reset in the centre, response east
set centre [expr {$die_width / 2.0}]
place_edge north [port_names req_*] $core_x0 [expr {$centre - 2.0}]
place_edge north {core_clk core_rst_n} [expr {$centre - 2.0}] [expr {$centre + 2.0}]
place_edge north [port_names rsp_*] [expr {$centre + 2.0}] $core_x1

# south: one 30 um slice a link, PHY clock and reset on the slice boundaries
set slice_width [expr {$core_width / 4.0}]
set clock_gap   1.0
for {set link 0} {$link < 4} {incr link} {
    set slice_x0 [expr {$core_x0 + $link * $slice_width}]
    set slice_x1 [expr {$slice_x0 + $slice_width}]
    set from [expr {$link % 2 == 1 ? $slice_x0 + $clock_gap : $slice_x0}]
    set to   [expr {$link % 2 == 0 ? $slice_x1 - $clock_gap : $slice_x1}]
    place_edge south [port_names lnk${link}_*] $from $to
}
for {set phy 0} {$phy < 2} {incr phy} {
    set boundary [expr {$core_x0 + (2 * $phy + 1) * $slice_width}]
    place_edge south [list phy${phy}_clk phy${phy}_rst_n] [expr {$boundary - $clock_gap}] [expr {$boundary + $clock_gap}]
}

# west: ring in the upper half, scan in the lower half
set middle [expr {($core_y0 + $core_y1) / 2.0}]
place_edge west [port_names ring_*] $core_y1 $middle
set scan_ports [concat scan_clk scan_mode scan_en]
for {set chain 0} {$chain < [llength [port_names scan_in*]]} {incr chain} {
    lappend scan_ports "scan_in\[$chain\]" "scan_out\[$chain\]"
}
place_edge west $scan_ports [expr {$middle - 4.0}] $core_y0

# ------------------------------------------------------------------------------
# Macros
# ------------------------------------------------------------------------------

set halo $::env(MACRO_ROWS_HALO_X)

proc by_name {insts} {
    set named [dict create]
    foreach inst $insts {
        dict set named [$inst getName] $inst
    }
    set sorted {}
    foreach name [lsort -dictionary [dict keys $named]] {
        lappend sorted [dict get $named $name]
    }
    return $sorted
}

proc macros_of {master_name} {
    set found {}
    foreach inst [[ord::get_db_block] getInsts] {
        if {[[$inst getMaster] getName] eq $master_name} {
            lappend found $inst
        }
    }
    return [by_name $found]
}

# down to a grid of sites or rows
proc snap {value origin pitch} {
    return [expr {$origin + floor(($value - $origin) / $pitch + 1e-6) * $pitch}]
}

# Macro pins lie on the pin edge on M4. Their centres fall on the M4 tracks
# when the macro's origin is on a multiple of the M4 pitch, and the router
# reaches them from M5 when the pin edge is on an M5 track. Half a pitch off
# left 306 router violations at one column.
proc place_fixed {inst x y orientation} {
    lassign [track_grid M5] x_origin x_pitch
    set y_pitch [lindex [track_grid M4] 1]
    set width [microns [[$inst getMaster] getWidth]]
    if {$orientation eq "MY"} {
        set x [expr {[snap [expr {$x + $width}] $x_origin $x_pitch] - $width}]
    } else {
        set x [snap $x $x_origin $x_pitch]
    }
    set y [snap $y 0.0 $y_pitch]
    place_macro -macro_name [$inst getName] -location [list $x $y] -orientation $orientation -exact
    $inst setPlacementStatus FIRM
    puts [format "  %-40s %-20s %8.3f %8.3f  %s" [$inst getName] [[$inst getMaster] getName] $x $y $orientation]
}

# The macros of one master that a link's receive data ports reach in the
# fewest cells. Clock gates are passed over, since a root gate's enable
# gathers both links of a PHY.
proc nearest_macros {link master_name} {
    set block [ord::get_db_block]
    set nets {}
    foreach bterm [$block getBTerms] {
        if {[string match "lnk${link}_rx_flit*" [$bterm getName]] && [$bterm getNet] ne "NULL"} {
            lappend nets [$bterm getNet]
        }
    }
    set seen [dict create]
    set found [dict create]
    for {set level 0} {$level < 12 && [dict size $found] == 0 && $nets ne {}} {incr level} {
        set next {}
        foreach net $nets {
            foreach iterm [$net getITerms] {
                if {![$iterm isInputSignal]} { continue }
                set inst [$iterm getInst]
                if {[dict exists $seen [$inst getName]]} { continue }
                dict set seen [$inst getName] 1
                if {[[$inst getMaster] getName] eq $master_name} {
                    dict set found [$inst getName] $inst
                    continue
                }
                if {[string match {ICG*} [[$inst getMaster] getName]]} { continue }
                foreach output [$inst getITerms] {
                    if {[$output isOutputSignal] && [$output getNet] ne "NULL"} {
                        lappend next [$output getNet]
                    }
                }
            }
        }
        set nets $next
    }
    return [dict values $found]
}

puts "Macros"

# Each link's two buffer macros stand in one column on the east side of its
# slice, pins west, so both pin edges face the channel that holds the write and
# read registers. The macros abut, since a row between them would be too short
# for a tap.
set buffer_master [lindex [macros_of fakeregfile_128x64] 0]
set buffer_width  [microns [[$buffer_master getMaster] getWidth]]
set buffer_height [microns [[$buffer_master getMaster] getHeight]]
set buffer_y0     [snap [expr {$core_y0 + 20.0}] $core_y0 $row_height]
set placed {}
for {set link 0} {$link < 4} {incr link} {
    set pair [by_name [nearest_macros $link fakeregfile_128x64]]
    if {[llength $pair] != 2} {
        error "link $link reaches [llength $pair] buffer macros, not 2"
    }
    set slice_x1 [expr {$core_x0 + ($link + 1) * $slice_width}]
    set x [snap [expr {$slice_x1 - $halo - $buffer_width}] $core_x0 $site_width]
    set y $buffer_y0
    foreach inst $pair {
        if {[lsearch $placed $inst] >= 0} {
            error "[$inst getName] is reached from two links"
        }
        lappend placed $inst
        place_fixed $inst $x $y R0
        set y [expr {$y + $buffer_height}]
    }
}
if {[llength $placed] != [llength [macros_of fakeregfile_128x64]]} {
    error "[llength [macros_of fakeregfile_128x64]] buffer macros, [llength $placed] placed"
}

# The merge's line registers of each link take the read data of its two
# buffer macros. Behind one clock gate a bank was pulled to the merge, east of
# the macro column, and its wires crossed the column above the pin edge, where
# the router ran one track over. A region keeps each bank in the channel
# before the pin edges.
set line_width 10.0
for {set link 0} {$link < 4} {incr link} {
    set column [lindex $placed [expr {2 * $link}]]
    set pin_edge [[$column getBBox] xMin]
    set dbu [$block getDbUnitsPerMicron]
    set region [odb::dbRegion_create $block line_registers_$link]
    odb::dbBox_create $region [expr {$pin_edge - round(($halo + $line_width) * $dbu)}] \
        [expr {round($buffer_y0 * $dbu)}] [expr {$pin_edge - round($halo * $dbu)}] \
        [expr {round(($buffer_y0 + 2 * $buffer_height) * $dbu)}]
    set group [odb::dbGroup_create $region line_registers_$link]
    set members 0
    foreach inst [$block getInsts] {
        if {[string first "u_merge.line_data\\\[$link\\\]" [$inst getName]] == 0} {
            $group addInst $inst
            incr members
        }
    }
    if {$members != 128} {
        error "link $link has $members line registers, not 128"
    }
}

# The two count macros face each other across the tracker: the west one is
# mirrored so that its pins face east.
set count_macros [macros_of fakeregfile_64x64]
if {[llength $count_macros] != 2} {
    error "[llength $count_macros] count macros, not 2"
}
set count_width   [microns [[[lindex $count_macros 0] getMaster] getWidth]]
set count_height  [microns [[[lindex $count_macros 0] getMaster] getHeight]]
set tracker_width 24.0
set count_y0      [snap [expr {$core_y0 + 0.71 * $core_height - $count_height / 2.0}] $core_y0 $row_height]
set centre        [expr {($core_x0 + $core_x1) / 2.0}]
place_fixed [lindex $count_macros 0] [snap [expr {$centre - $tracker_width / 2.0 - $count_width}] $core_x0 $site_width] $count_y0 MY
place_fixed [lindex $count_macros 1] [snap [expr {$centre + $tracker_width / 2.0}] $core_x0 $site_width] $count_y0 R0

# ------------------------------------------------------------------------------
# Macro legality
# ------------------------------------------------------------------------------

set grid  [[ord::get_db_tech] getManufacturingGrid]
set boxes {}
foreach inst [$block getInsts] {
    if {![[$inst getMaster] isBlock]} { continue }
    set box [$inst getBBox]
    if {[$inst getOrient] ni {R0 MY}} {
        error "[$inst getName] is turned [$inst getOrient]"
    }
    if {[$box xMin] < [$core xMin] || [$box yMin] < [$core yMin] || [$box xMax] > [$core xMax] || [$box yMax] > [$core yMax]} {
        error "[$inst getName] lies outside the core"
    }
    if {[$box xMin] % $grid != 0 || [$box yMin] % $grid != 0} {
        error "[$inst getName] is off the manufacturing grid"
    }
    foreach other $boxes {
        lassign $other name x0 y0 x1 y1
        if {[$box xMin] < $x1 && [$box xMax] > $x0 && [$box yMin] < $y1 && [$box yMax] > $y0} {
            error "[$inst getName] overlaps $name"
        }
    }
    lappend boxes [list [$inst getName] [$box xMin] [$box yMin] [$box xMax] [$box yMax]]
}
