# ==============================================================================
# error_clear_eco.tcl    protocol-error clear added to the routed layout
# ==============================================================================

source $::env(SCRIPTS_DIR)/load.tcl
load_design $::env(ECO_START).odb $::env(ECO_START).sdc

set db    [ord::get_db]
set block [ord::get_db_block]
set dbu   [$block getDbUnitsPerMicron]

proc microns {value} {
    return [expr {double($value) / $::dbu}]
}

proc dbu {microns} {
    return [expr {round($microns * $::dbu)}]
}

# ------------------------------------------------------------------------------
# Database queries that stop on anything unexpected
# ------------------------------------------------------------------------------

proc escaped {name} {
    return [string map {[ \\[ ] \\]} $name]
}

proc instance {name} {
    set inst [$::block findInst [escaped $name]]
    if {$inst eq "NULL"} {
        error "no instance $name"
    }
    return $inst
}

proc pin {inst name} {
    set iterm [$inst findITerm $name]
    if {$iterm eq "NULL"} {
        error "[$inst getName] has no pin $name"
    }
    return $iterm
}

proc net_of {inst name} {
    set net [[pin $inst $name] getNet]
    if {$net eq "NULL"} {
        error "[$inst getName]/$name is not connected"
    }
    return $net
}

proc driver_of {net} {
    foreach iterm [$net getITerms] {
        if {[$iterm isOutputSignal]} {
            return $iterm
        }
    }
    error "[$net getName] has no driving cell"
}

proc expect_master {inst pattern} {
    if {![string match $pattern [[$inst getMaster] getName]]} {
        error "[$inst getName] is a [[$inst getMaster] getName], not $pattern"
    }
}

proc centre {inst} {
    set box [$inst getBBox]
    return [list [expr {([$box xMin] + [$box xMax]) / 2}] [expr {([$box yMin] + [$box yMax]) / 2}]]
}

# ------------------------------------------------------------------------------
# Placement before the change
# ------------------------------------------------------------------------------

set fill_masters {}
foreach pattern $::env(FILL_CELLS) {
    lappend fill_masters $pattern
}

proc is_fill {inst} {
    set master [[$inst getMaster] getName]
    foreach stem {FILLER FILLERxp5 DECAPx1 DECAPx2 DECAPx4 DECAPx6 DECAPx10} {
        if {[string match "${stem}_ASAP7_75t_*" $master]} {
            return 1
        }
    }
    return 0
}

proc placement_record {} {
    set record {}
    foreach inst [$::block getInsts] {
        if {[is_fill $inst]} { continue }
        lappend record [list [$inst getName] [[$inst getMaster] getName] {*}[$inst getLocation] \
                             [$inst getOrient] [$inst getPlacementStatus]]
    }
    return [lsort $record]
}
set placement_before [placement_record]
set fill_before      [llength [$block getInsts]]

global_route -start_incremental

# ------------------------------------------------------------------------------
# New cells and nets
# ------------------------------------------------------------------------------

set new_cells    {}
set touched_nets {}

proc new_cell {name master} {
    set cell [$::db findMaster $master]
    if {$cell eq "NULL"} {
        error "no master $master"
    }
    set inst [odb::dbInst_create $::block $cell [escaped $name]]
    if {$inst eq "NULL"} {
        error "instance $name exists already"
    }
    lappend ::new_cells $inst
    return $inst
}

# Nets take a suffix, since a netlist can't give a net and a cell one name
proc new_net {name} {
    set net [odb::dbNet_create $::block ${name}_net]
    if {$net eq "NULL"} {
        error "net $name exists already"
    }
    lappend ::touched_nets $net
    return $net
}

# Connects a pin, which must be free unless a net it leaves is named
proc connect {inst name net {leaves ""}} {
    set iterm [pin $inst $name]
    set old [$iterm getNet]
    if {$old ne "NULL"} {
        if {$leaves eq "" || [$old getName] ne [$leaves getName]} {
            error "[$inst getName]/$name is on [$old getName]"
        }
        $iterm disconnect
        lappend ::touched_nets $old
    }
    $iterm connect $net
    lappend ::touched_nets $net
}

# The output net of a new cell
proc output {inst name net_name} {
    set net [new_net $net_name]
    connect $inst $name $net
    return $net
}

# ------------------------------------------------------------------------------
# Ring decode
# ------------------------------------------------------------------------------

# ERROR_CLEAR is a local write to 0x09: ring_in_valid, hop 0, op 0 and the
# address, taken from the port buffers that the ring node reads. The ring
# reset enters as the synchronizer's inverted output, so the word counts only
# out of reset.
proc port_net {port} {
    set bterm [$::block findBTerm $port]
    if {$bterm eq "NULL"} {
        error "no port $port"
    }
    set loads {}
    foreach iterm [[$bterm getNet] getITerms] {
        lappend loads $iterm
    }
    if {[llength $loads] != 1} {
        error "$port has [llength $loads] loads, not its one port buffer"
    }
    set buffer [[lindex $loads 0] getInst]
    expect_master $buffer BUFx*
    return [net_of $buffer Y]
}

proc data_net {bit} {
    return [port_net "ring_in_data\[$bit\]"]
}

set ring_reset [instance u_ring_reset_ring.second_stage\$_DFF_P_]
set in_reset   [net_of $ring_reset QN]

set zero_high [new_cell eco_clear_decode_zero_high NOR4xp75_ASAP7_75t_R]
set zero_mid  [new_cell eco_clear_decode_zero_mid NOR4xp75_ASAP7_75t_R]
set zero_low  [new_cell eco_clear_decode_zero_low NOR4xp75_ASAP7_75t_R]
set access    [new_cell eco_clear_decode_access AND4x1_ASAP7_75t_R]
set take      [new_cell eco_clear_decode_take AND3x1_ASAP7_75t_R]

foreach {cell inputs} [list $zero_high {47 46 45 44} $zero_mid {43 39 38 37}] {
    foreach name {A B C D} bit $inputs {
        connect $cell $name [data_net $bit]
    }
}
connect $zero_low A [data_net 36]
connect $zero_low B [data_net 34]
connect $zero_low C [data_net 33]
connect $zero_low D $in_reset

connect $access A [output $zero_high Y eco_clear_zero_high]
connect $access B [output $zero_mid Y eco_clear_zero_mid]
connect $access C [output $zero_low Y eco_clear_zero_low]
connect $access D [port_net ring_in_valid]
connect $take A [output $access Y eco_clear_access]
connect $take B [data_net 35]
connect $take C [data_net 32]
set take_net [output $take Y eco_clear_take]

# ------------------------------------------------------------------------------
# Ring registers
# ------------------------------------------------------------------------------

# Each register holds its data bit for the ring cycle after the write, and an
# inverter gives the true level, which runs to the link's synchronizer.
set scan_enable [net_of [instance u_ring_node.ring_out_valid_q\$_SDFF_PP0_] SE]
for {set link 0} {$link < 4} {incr link} {
    set load  [new_cell eco_clear_load_$link AND2x2_ASAP7_75t_R]
    set flop  [new_cell "u_ring_node.error_clear_q\[$link\]\$_SDFF_PP0_" SDFHx1_ASAP7_75t_R]
    set drive [new_cell eco_clear_level_$link INVx3_ASAP7_75t_R]
    connect $load A $take_net
    connect $load B [data_net $link]
    connect $flop D [output $load Y eco_clear_load_$link]
    connect $drive A [output $flop QN eco_clear_ring_$link]
    set level($link) [output $drive Y eco_clear_level_$link]
    set ring_flop($link) $flop
    set ring_drive($link) $drive
}

# ------------------------------------------------------------------------------
# Receive units
# ------------------------------------------------------------------------------

# The flag's next state is an AO32 of the synchronized reset with the bad
# header (A) and with the flag (B). The flag input moves to an AOI21 that
# drops it at the edge that takes a clear, so a bad header still wins.
for {set link 0} {$link < 4} {incr link} {
    set prefix "g_link\[$link\].u_rx"
    set flag   [instance "$prefix.protocol_error\$_DFFE_PP_"]
    set next   [[driver_of [net_of $flag D]] getInst]
    expect_master $next AO32x*
    set kept   [net_of $next B2]
    set invert [[driver_of $kept] getInst]
    expect_master $invert INV*
    if {[[net_of $invert A] getName] ne [[net_of $flag QN] getName]} {
        error "[$next getName]/B2 is not the inverted flag of [$flag getName]"
    }

    set first  [new_cell "$prefix.u_clear_sync.first_stage\$_DFF_P_" SDFHx1_ASAP7_75t_R]
    set second [new_cell "$prefix.u_clear_sync.second_stage\$_DFF_P_" SDFHx1_ASAP7_75t_R]
    set taken  [new_cell "$prefix.clear_taken\$_DFF_P_" SDFHx1_ASAP7_75t_R]
    set first_true  [new_cell eco_clear_first_$link INVx1_ASAP7_75t_R]
    set second_true [new_cell eco_clear_second_$link INVx1_ASAP7_75t_R]
    set keep   [new_cell eco_clear_keep_$link AOI21x1_ASAP7_75t_R]
    set attend [new_cell eco_clear_attention_$link XOR2x1_ASAP7_75t_R]

    connect $first D $level($link)
    connect $first_true A [output $first QN eco_clear_first_n_$link]
    connect $second D [output $first_true Y eco_clear_first_$link]
    set second_n [output $second QN eco_clear_second_n_$link]
    connect $second_true A $second_n
    set synced [output $second_true Y eco_clear_synced_$link]
    connect $taken D $synced
    set taken_n [output $taken QN eco_clear_taken_n_$link]

    connect $keep A1 $synced
    connect $keep A2 $taken_n
    connect $keep B [net_of $flag QN]
    connect $next B2 [output $keep Y eco_clear_keep_$link] $kept

    connect $attend A $second_n
    connect $attend B $taken_n
    set attention($link) [output $attend Y eco_clear_attention_$link]

    set flag_of($link) $flag
    set rx_cells($link) [list $first $second $taken $first_true $second_true $keep $attend]
    set rx_flops($link) [list $first $second $taken]
    set free_flop($link) [instance "$prefix.rx_valid_q\$_DFF_P_"]
}

# ------------------------------------------------------------------------------
# Root gate enables
# ------------------------------------------------------------------------------

# The enable register of each PHY root also takes the attention of the new
# registers of its two links.
foreach phy {0 1} {
    set enable [instance "phy${phy}_gate_enable\$_DFF_P_"]
    set old    [net_of $enable D]
    set merge  [new_cell eco_clear_enable_$phy OR3x1_ASAP7_75t_R]
    connect $merge A $old
    connect $merge B $attention([expr {2 * $phy}])
    connect $merge C $attention([expr {2 * $phy + 1}])
    connect $enable D [output $merge Y eco_clear_enable_$phy] $old
    set enable_of($phy) $enable
    set merge_of($phy) $merge
}

# ------------------------------------------------------------------------------
# Placement in filler sites
# ------------------------------------------------------------------------------

# Each new cell takes the filler-covered sites nearest to its target. Only the
# fillers under it are removed, and the gaps that they leave are filled again
# at the end, so no other cell moves.
set site_width [[[lindex [$block getRows] 0] getSite] getWidth]
set row_height [[[lindex [$block getRows] 0] getSite] getHeight]
foreach inst [$block getInsts] {
    if {![is_fill $inst]} { continue }
    set box [$inst getBBox]
    lappend fill_rows([$box yMin]) [list [$box xMin] [$box xMax] $inst]
}
foreach y [array names fill_rows] {
    set fill_rows($y) [lsort -integer -index 0 $fill_rows($y)]
}

# Runs of abutting fillers in one row, as {x0 x1 {fillers}}
proc runs_of {y} {
    if {![info exists ::fill_rows($y)]} {
        return {}
    }
    set runs {}
    set run {}
    foreach fill $::fill_rows($y) {
        lassign $fill x0 x1 inst
        if {$run ne {} && [lindex $run 1] == $x0} {
            lset run 1 $x1
            lset run 2 [concat [lindex $run 2] [list $fill]]
        } else {
            if {$run ne {}} { lappend runs $run }
            set run [list $x0 $x1 [list $fill]]
        }
    }
    if {$run ne {}} { lappend runs $run }
    return $runs
}

proc place_near {inst x y} {
    set width [[$inst getMaster] getWidth]
    set rows [lsort -integer [array names ::fill_rows]]
    set wanted [expr {$y - $::row_height / 2}]
    set nearest 0
    for {set index 0} {$index < [llength $rows]} {incr index} {
        if {abs([lindex $rows $index] - $wanted) < abs([lindex $rows $nearest] - $wanted)} {
            set nearest $index
        }
    }
    set best {}
    for {set step 0} {$step < [llength $rows]} {incr step} {
        foreach index [lsort -unique [list [expr {$nearest + $step}] [expr {$nearest - $step}]]] {
            if {$index < 0 || $index >= [llength $rows]} { continue }
            set row_y [lindex $rows $index]
            foreach run [runs_of $row_y] {
                lassign $run x0 x1 fills
                if {$x1 - $x0 < $width} { continue }
                set left [expr {$x - $width / 2}]
                set left [expr {$x0 + (($left - $x0) / $::site_width) * $::site_width}]
                if {$left < $x0} { set left $x0 }
                if {$left + $width > $x1} { set left [expr {$x1 - $width}] }
                set cost [expr {abs($left + $width / 2 - $x) + abs($row_y + $::row_height / 2 - $y)}]
                if {$best eq {} || $cost < [lindex $best 0]} {
                    set best [list $cost $row_y $left $fills]
                }
            }
        }
        if {$best ne {} && [lindex $best 0] < $step * $::row_height} { break }
    }
    if {$best eq {}} {
        error "no filler sites near [microns $x] [microns $y] for [$inst getName]"
    }
    lassign $best cost row_y left fills
    set orient {}
    set kept {}
    foreach fill $::fill_rows($row_y) {
        lassign $fill fx0 fx1 filler
        if {$fx1 > $left && $fx0 < $left + $width} {
            set orient [$filler getOrient]
            lappend ::fillers_removed [$filler getName]
            odb::dbInst_destroy $filler
        } else {
            lappend kept $fill
        }
    }
    set ::fill_rows($row_y) $kept
    $inst setOrient $orient
    $inst setLocation $left $row_y
    $inst setPlacementStatus PLACED
}

set fillers_removed {}

lassign [centre [instance u_ring_node.update_pending\$_DFF_P_]] ring_x ring_y
set decode_x 0
set decode_y 0
foreach bit {47 46 45 44 43 39 38 37 36 35 34 33 32} {
    lassign [centre [[driver_of [data_net $bit]] getInst]] x y
    set decode_x [expr {$decode_x + $x / 13}]
    set decode_y [expr {$decode_y + $y / 13}]
}
foreach cell [list $zero_high $zero_mid $zero_low $access $take] {
    place_near $cell [expr {$decode_x + [dbu 4]}] $decode_y
}
for {set link 0} {$link < 4} {incr link} {
    set load [$block findInst eco_clear_load_$link]
    place_near $load [expr {$ring_x + [dbu 2]}] $ring_y
    place_near $ring_flop($link) [expr {$ring_x + [dbu 2]}] $ring_y
    lassign [centre $flag_of($link)] flag_x flag_y
    place_near $ring_drive($link) [expr {($ring_x + $flag_x) / 2}] [expr {($ring_y + $flag_y) / 2}]
    foreach cell $rx_cells($link) {
        place_near $cell $flag_x $flag_y
    }
}
foreach phy {0 1} {
    lassign [centre $enable_of($phy)] x y
    place_near $merge_of($phy) $x $y
}
puts "New cells placed: [llength $new_cells], fillers removed: [llength $fillers_removed]"

# ------------------------------------------------------------------------------
# Clock
# ------------------------------------------------------------------------------

# Each new register joins the leaf net of its domain whose buffer is nearest.
# The domain is that of a register beside it in the same branch.
proc join_leaf {flop reference} {
    set net [net_of $reference CLK]
    if {![regexp {^clknet_leaf_[0-9]+_(.+)$} [$net getName] -> root]} {
        error "[$reference getName] is clocked by [$net getName], not a leaf net"
    }
    lassign [centre $flop] x y
    set best {}
    foreach leaf [$::block getNets] {
        if {![regexp "^clknet_leaf_\[0-9\]+_[string map {\\ \\\\} $root]\$" [$leaf getName]]} { continue }
        lassign [centre [[driver_of $leaf] getInst]] lx ly
        set distance [expr {abs($lx - $x) + abs($ly - $y)}]
        if {$best eq {} || $distance < [lindex $best 0]} {
            set best [list $distance $leaf]
        }
    }
    connect $flop CLK [lindex $best 1]
    puts "  [$flop getName] on [[lindex $best 1] getName], [format %.1f [microns [lindex $best 0]]] um from its buffer"
}

puts "Clock leaves"
set ring_reference [instance u_ring_node.update_pending\$_DFF_P_]
for {set link 0} {$link < 4} {incr link} {
    join_leaf $ring_flop($link) $ring_reference
    lassign $rx_flops($link) first second taken
    join_leaf $first $free_flop($link)
    join_leaf $second $free_flop($link)
    join_leaf $taken $flag_of($link)
}

# ------------------------------------------------------------------------------
# Scan
# ------------------------------------------------------------------------------

# Each new register enters the chain of its domain after the member nearest
# to it, never as the last member, and the chain table is written again.
set table [open $::env(ECO_CHAINS) r]
set chain_lines [split [read $table] \n]
close $table
set header {}
set chains {}
set current -1
set plain {}
set section header
foreach line $chain_lines {
    if {[regexp {^chain ([0-9]+)$} $line -> current]} {
        set section chain
        dict set chains $current {}
    } elseif {$line eq "plain"} {
        set section plain
    } elseif {[regexp {^  (\S+)$} $line -> name]} {
        if {$section eq "chain"} {
            dict lappend chains $current $name
        } else {
            lappend plain $name
        }
    } elseif {$section eq "header" && [regexp {^([0-9]+)\s+(\S+)\s+(\S+)\s+(\S+)\s+([0-9]+)$} $line -> index in out domain length]} {
        dict set domain_chain $domain $index
        dict set chain_ports $index [list $in $out $domain]
    }
}

proc stitch {flop domain} {
    set index [dict get $::domain_chain $domain]
    set members [dict get $::chains $index]
    lassign [centre $flop] x y
    set best {}
    for {set position 0} {$position < [llength $members] - 1} {incr position} {
        lassign [centre [instance [lindex $members $position]]] mx my
        set distance [expr {abs($mx - $x) + abs($my - $y)}]
        if {$best eq {} || $distance < [lindex $best 0]} {
            set best [list $distance $position]
        }
    }
    set position [lindex $best 1]
    set after [instance [lindex $members [expr {$position + 1}]]]
    set shift_in [net_of $after SI]
    connect $flop SI $shift_in
    connect $flop SE [net_of $after SE]
    connect $after SI [net_of $flop QN] $shift_in
    set name [string map {\\ {}} [$flop getName]]
    dict set ::chains $index [linsert $members $position+1 $name]
    puts "  $name into chain $index after [lindex $members $position]"
}

puts "Scan"
for {set link 0} {$link < 4} {incr link} {
    stitch $ring_flop($link) ring_clk
    foreach flop $rx_flops($link) {
        stitch $flop [expr {$link < 2 ? "phy0_clk" : "phy1_clk"}]
    }
}

set table [open $::env(RESULTS_DIR)/scan_chains.txt w]
puts $table "# Scan chains of miastko_ilb, generated by flow/error_clear_eco.tcl from the"
puts $table "# chains of layout r5e, with the registers of the protocol-error clear."
puts $table "# Each chain runs from its scan_in port through the flops listed, first to last,"
puts $table "# to its scan_out port. Every flop passes SI to QN inverted. Shift with"
puts $table "# scan_mode and scan_en high, clocked by scan_clk. Names are the flat"
puts $table "# instance names of the netlist, without the escape of their brackets."
puts $table ""
puts $table [format "%-6s %-12s %-12s %-10s %s" chain scan_in scan_out domain length]
foreach index [lsort -integer [dict keys $chains]] {
    lassign [dict get $chain_ports $index] in out domain
    puts $table [format "%-6d %-12s %-12s %-10s %d" $index $in $out $domain [llength [dict get $chains $index]]]
}
foreach index [lsort -integer [dict keys $chains]] {
    puts $table "\nchain $index"
    foreach name [dict get $chains $index] {
        puts $table "  $name"
    }
}
puts $table "\nplain"
foreach name $plain {
    puts $table "  $name"
}
close $table

# ------------------------------------------------------------------------------
# Supplies and checks of the edit
# ------------------------------------------------------------------------------

set supply(VDD) [$block findNet VDD]
set supply(VSS) [$block findNet VSS]

proc join_supplies {inst} {
    foreach name {VDD VSS} {
        [pin $inst $name] connect $::supply($name)
    }
}

foreach inst $new_cells {
    join_supplies $inst
    foreach iterm [$inst getITerms] {
        if {[$iterm getNet] eq "NULL"} {
            error "[$inst getName]/[[$iterm getMTerm] getName] is not connected"
        }
    }
}

# ------------------------------------------------------------------------------
# Timing of the new and changed paths
# ------------------------------------------------------------------------------

# Hold is mended only at the pins that the edit made or moved, with buffers
# in front of them: data pins in func, then scan inputs in shift, whose
# constraints replace the functional ones in this session.
set ::clock_tree_built 1
estimate_parasitics -placement

set data_pins {}
set shift_pins {}
foreach inst $new_cells {
    if {[string match SDF* [[$inst getMaster] getName]]} {
        lappend data_pins [list $inst D]
        lappend shift_pins [list $inst SI]
    }
}
for {set link 0} {$link < 4} {incr link} {
    lappend data_pins [list $flag_of($link) D]
}
foreach phy {0 1} {
    lappend data_pins [list $enable_of($phy) D]
}
foreach index [dict keys $chains] {
    set members [dict get $chains $index]
    for {set position 0} {$position < [llength $members] - 1} {incr position} {
        if {[regexp {error_clear|clear_sync|clear_taken} [lindex $members $position]]} {
            set after [instance [lindex $members $position+1]]
            if {[lsearch -exact $new_cells $after] < 0} {
                lappend shift_pins [list $after SI]
            }
        }
    }
}

proc sta_pin {entry} {
    lassign $entry inst name
    return [get_pins -quiet "[$inst getName]/$name"]
}

proc worst {entry delay} {
    set slack {}
    foreach scene $::scenes {
        foreach path [find_timing_paths -to [sta_pin $entry] -path_delay $delay -scenes $scene -group_path_count 1] {
            set value [get_property $path slack]
            if {$slack eq {} || $value < $slack} {
                set slack $value
            }
        }
    }
    return [expr {$slack eq {} ? "none" : [format %.1f $slack]}]
}

proc report_pins {title pins} {
    puts $title
    foreach entry $pins {
        lassign $entry inst name
        puts [format "  %-66s setup %8s  hold %8s" "[$inst getName]/$name" [worst $entry max] [worst $entry min]]
    }
}

set hold_margin  10.0
set hold_buffers 0

proc mend_hold {pins} {
    foreach entry $pins {
        lassign $entry inst name
        for {set round 0} {$round < 4} {incr round} {
            set slack [worst $entry min]
            if {$slack eq "none" || $slack >= $::hold_margin} { break }
            if {[sta_pin $entry] eq ""} {
                error "no timing pin [$inst getName]/$name"
            }
            set buffer [insert_buffer -buffer_cell BUFx2_ASAP7_75t_R -load_pins [sta_pin $entry] \
                            -buffer_name eco_clear_hold -net_name eco_clear_hold_net]
            set added [$::block findInst [get_full_name $buffer]]
            if {$added eq "NULL"} {
                error "inserted buffer [get_full_name $buffer] not found"
            }
            lappend ::new_cells $added
            lassign [centre $inst] x y
            place_near $added $x $y
            join_supplies $added
            lappend ::touched_nets [net_of $added A] [net_of $added Y]
            incr ::hold_buffers
            estimate_parasitics -placement
        }
    }
}

set scenes [list slow fast]
report_pins "Functional endpoints before repair" $data_pins
mend_hold $data_pins
report_pins "Functional endpoints after repair" $data_pins

read_sdc -mode shift $::env(ECO_SHIFT_SDC)
define_scene shift_fast -mode shift -liberty $::env(FAST_LIB_FILES)
define_scene shift_slow -mode shift -liberty $::env(SLOW_LIB_FILES)
set_mode shift
set_propagated_clock [all_clocks]
estimate_parasitics -placement
set scenes [list shift_slow shift_fast]
report_pins "Shift endpoints before repair" $shift_pins
mend_hold $shift_pins
report_pins "Shift endpoints after repair" $shift_pins
puts "Hold buffers added: $hold_buffers"

# ------------------------------------------------------------------------------
# Fill and route
# ------------------------------------------------------------------------------

filler_placement -prefix ECO_FILLER_ $fill_masters
set fillers_added 0
foreach inst [$block getInsts] {
    if {[string match ECO_FILLER_* [$inst getName]]} {
        incr fillers_added
    }
}
puts "Fillers added in the gaps: $fillers_added"
check_placement -verbose

set rerouted {}
foreach net [lsort -unique $touched_nets] {
    if {[$net getWire] ne "NULL"} {
        odb::dbWire_destroy [$net getWire]
    }
    lappend rerouted [$net getName]
}
puts "Nets whose wires were removed: [llength $rerouted]"

global_route -end_incremental
detailed_route -output_drc $::env(REPORTS_DIR)/6_clear_drc.rpt

# ------------------------------------------------------------------------------
# Placement after the change
# ------------------------------------------------------------------------------

set placement_after [placement_record]
foreach entry $placement_before {
    set known([lindex $entry 0]) $entry
}
set changed 0
foreach entry $placement_after {
    set name [lindex $entry 0]
    if {[info exists known($name)]} {
        if {$known($name) ne $entry} {
            puts "moved: $entry, was $known($name)"
            incr changed
        }
        unset known($name)
    } elseif {[lsearch -exact [lmap inst $new_cells {$inst getName}] $name] < 0} {
        puts "unexpected new cell: $entry"
        incr changed
    }
}
foreach name [array names known] {
    puts "removed: $name"
    incr changed
}
if {$changed} {
    error "the change moved, added or removed $changed start cells"
}
puts "Cells added: [llength $new_cells] logic and buffers, $fillers_added fillers; fillers removed: [llength $fillers_removed]"

orfs_write_db $::env(RESULTS_DIR)/6_1_fill.odb
