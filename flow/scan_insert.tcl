# ==============================================================================
# scan_insert.tcl    swap functional flops for scan flops
# ==============================================================================

set block [ord::get_db_block]
set db    [ord::get_db]

proc is_flop {inst} {
    return [string match {DFF*} [[$inst getMaster] getName]]
}

proc output_net {inst} {
    foreach iterm [$inst getITerms] {
        if {[$iterm isOutputSignal] && [$iterm getNet] ne "NULL"} {
            return [$iterm getNet]
        }
    }
    return NULL
}

# ------------------------------------------------------------------------------
# Reset synchronizers
# ------------------------------------------------------------------------------

# The flops whose D a net reaches within four cells, through any gates or
# through buffers and inverters only.
proc flops_behind {net through} {
    set found [dict create]
    set nets [list $net]
    for {set level 0} {$level < 4 && $nets ne {}} {incr level} {
        set next {}
        foreach net $nets {
            foreach iterm [$net getITerms] {
                if {![$iterm isInputSignal]} { continue }
                set inst [$iterm getInst]
                set inputs 0
                foreach pin [$inst getITerms] {
                    if {[$pin isInputSignal]} { incr inputs }
                }
                if {[is_flop $inst]} {
                    if {[[$iterm getMTerm] getName] eq "D"} {
                        dict set found [$inst getName] $inst
                    }
                } elseif {[[$inst getMaster] isBlock] || [output_net $inst] eq "NULL"} {
                    continue
                } elseif {$through eq "gates" || $inputs == 1} {
                    lappend next [output_net $inst]
                }
            }
        }
        set nets $next
    }
    return $found
}

# Both stages of every reset synchronizer stay plain flops: their first stage
# samples an asynchronous pin, and their output is the reset of a whole domain.
set first_stages [dict create]
foreach bterm [$block getBTerms] {
    if {[string match {*_rst_n} [$bterm getName]] && [$bterm getNet] ne "NULL"} {
        set first_stages [dict merge $first_stages [flops_behind [$bterm getNet] gates]]
    }
}
if {[dict size $first_stages] == 0} {
    error "no reset synchronizer found"
}
set reset_flops $first_stages
dict for {name inst} $first_stages {
    set reset_flops [dict merge $reset_flops [flops_behind [output_net $inst] buffers]]
}

# ------------------------------------------------------------------------------
# Swap
# ------------------------------------------------------------------------------

set scan_enable [[$block findBTerm scan_en] getNet]
set swapped 0
foreach inst [$block getInsts] {
    if {![is_flop $inst] || [dict exists $reset_flops [$inst getName]]} { continue }
    set name      [[$inst getMaster] getName]
    set scan_name [regsub {^DFFHQNx([0-9])} $name {SDFHx\1}]
    set scan_master [$db findMaster $scan_name]
    if {$scan_name eq $name || $scan_master eq "NULL"} {
        error "[$inst getName]: $name has no scan flop"
    }

    # The scan flop has more pins, so the database can't swap the master in
    # place: the flop is made anew under its own name.
    set inst_name [$inst getName]
    set nets [dict create]
    foreach iterm [$inst getITerms] {
        if {[$iterm getSigType] ni {POWER GROUND} && [$iterm getNet] ne "NULL"} {
            dict set nets [[$iterm getMTerm] getName] [$iterm getNet]
        }
    }
    odb::dbInst_destroy $inst
    set inst [odb::dbInst_create $block $scan_master $inst_name]
    dict for {pin net} $nets {
        [$inst findITerm $pin] connect $net
    }
    [$inst findITerm SE] connect $scan_enable
    incr swapped
}

# ------------------------------------------------------------------------------
# Clock gates below the roots
# ------------------------------------------------------------------------------

# Synthesis ties the test enable of the gates it infers low. They take the
# root gates' test enable (scan_en or scan_mode), so that shift clocks every
# flop behind a closed gate.
proc is_tie_net {net} {
    foreach iterm [$net getITerms] {
        if {[$iterm isOutputSignal] && [string match {TIELO*} [[[$iterm getInst] getMaster] getName]]} {
            return 1
        }
    }
    return 0
}

set test_enable NULL
set root_gates 0
foreach inst [$block getInsts] {
    if {![string match {ICG*} [[$inst getMaster] getName]]} { continue }
    set net [[$inst findITerm SE] getNet]
    if {$net ne "NULL" && ![is_tie_net $net]} {
        if {$test_enable ne "NULL" && $net ne $test_enable} {
            error "root gates have different test enables: [$test_enable getName] and [$net getName]"
        }
        set test_enable $net
        incr root_gates
    }
}
if {$test_enable eq "NULL"} {
    error "no clock gate has a test enable"
}
# The floorplan gives every tie load its own tie cell, so a tie left with no
# load is removed with its net.
proc remove_unloaded_tie {net} {
    set loads 0
    set ties {}
    foreach iterm [$net getITerms] {
        if {[$iterm isOutputSignal]} {
            lappend ties [$iterm getInst]
        } else {
            incr loads
        }
    }
    if {$loads > 0 || [llength [$net getBTerms]] > 0} {
        return 0
    }
    foreach tie $ties {
        odb::dbInst_destroy $tie
    }
    odb::dbNet_destroy $net
    return [llength $ties]
}

set gates {}
foreach inst [$block getInsts] {
    if {[string match {ICG*} [[$inst getMaster] getName]]} {
        lappend gates $inst
    }
}
set inferred_gates 0
set removed_ties 0
foreach inst $gates {
    set iterm [$inst findITerm SE]
    set net [$iterm getNet]
    if {$net eq "NULL" || [is_tie_net $net]} {
        $iterm disconnect
        $iterm connect $test_enable
        incr inferred_gates
        if {$net ne "NULL"} {
            incr removed_ties [remove_unloaded_tie $net]
        }
    }
}

puts "Scan insertion"
puts [format "  scan flops          %6d" $swapped]
puts [format "  root clock gates    %6d" $root_gates]
puts [format "  gates given the test enable %6d" $inferred_gates]
puts [format "  tie cells removed   %6d" $removed_ties]
puts [format "  plain flops         %6d" [dict size $reset_flops]]
foreach name [lsort -dictionary [dict keys $reset_flops]] {
    puts "    $name"
}
