# ==============================================================================
# domains.tcl    clock domains and synchronizer stages of registers
# ==============================================================================

proc driver_of {net} {
    foreach iterm [$net getITerms] {
        if {[$iterm isOutputSignal]} {
            return $iterm
        }
    }
    return NULL
}

proc is_register {inst} {
    return [regexp {^(DFF|SDF|DHL|DLL)} [[$inst getMaster] getName]]
}

# The ports that drive a net, traced back through buffers, the root muxes and
# clock gates (their clock input only).
set ::clock_ports_of [dict create]
proc clock_ports {net} {
    if {[dict exists $::clock_ports_of $net]} {
        return [dict get $::clock_ports_of $net]
    }
    set ports {}
    foreach bterm [$net getBTerms] {
        lappend ports [$bterm getName]
    }
    set driver [driver_of $net]
    if {$driver ne "NULL"} {
        set inst [$driver getInst]
        if {[string match {ICG*} [[$inst getMaster] getName]]} {
            set ports [clock_ports [[$inst findITerm CLK] getNet]]
        } elseif {![is_register $inst] && ![[$inst getMaster] isBlock]} {
            foreach iterm [$inst getITerms] {
                if {[$iterm isInputSignal] && [$iterm getNet] ne "NULL"} {
                    lappend ports {*}[clock_ports [$iterm getNet]]
                }
            }
        }
    }
    set ports [lsort -unique $ports]
    dict set ::clock_ports_of $net $ports
    return $ports
}

# Each register's domain, named by the one functional clock port that its
# clock pin traces back to.
proc register_domains {clock_ports_wanted} {
    set domain_of [dict create]
    foreach inst [[ord::get_db_block] getInsts] {
        if {![is_register $inst]} { continue }
        set found {}
        foreach port [clock_ports [[$inst findITerm CLK] getNet]] {
            if {$port in $clock_ports_wanted} {
                lappend found $port
            }
        }
        if {[llength $found] != 1} {
            error "[$inst getName] is clocked from [llength $found] functional clocks: $found"
        }
        dict set domain_of [$inst getName] [lindex $found 0]
    }
    return $domain_of
}

# A synchronizer's first stage takes its D, through buffers and inverters
# alone, from a register of another domain.
proc first_stages {domain_of} {
    set found [dict create]
    foreach inst [[ord::get_db_block] getInsts] {
        if {![is_register $inst]} { continue }
        set net [[$inst findITerm D] getNet]
        for {set level 0} {$level < 8 && $net ne "NULL"} {incr level} {
            set driver [driver_of $net]
            if {$driver eq "NULL"} { break }
            set source [$driver getInst]
            if {[is_register $source]} {
                if {[dict get $domain_of [$source getName]] ne [dict get $domain_of [$inst getName]]} {
                    dict set found [$inst getName] 1
                }
                break
            }
            set inputs {}
            foreach iterm [$source getITerms] {
                if {[$iterm isInputSignal]} {
                    lappend inputs $iterm
                }
            }
            if {[llength $inputs] != 1} { break }
            set net [[lindex $inputs 0] getNet]
        }
    }
    return $found
}
