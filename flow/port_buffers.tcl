# ==============================================================================
# port_buffers.tcl    a buffer at every signal port, kept by repair
# ==============================================================================

# Setup repair rebuilds the logic behind a port and can take out its buffer
# (rsp_ready and lnk0_tx_ready in run r2), and the scan outputs come straight
# from the last flop of their chain. Every signal port that meets logic gets
# a buffer here, and every port buffer is kept from later repair.

set block       [ord::get_db_block]
set port_buffer BUFx2_ASAP7_75t_R

proc is_buffer {inst} {
    return [string match {BUF*} [[$inst getMaster] getName]]
}

# The clock ports feed their root's scan mux, which stands for the buffer.
proc feeds_clock_mux {net} {
    foreach iterm [$net getITerms] {
        if {[string match {*u_clock_mux*} [[$iterm getInst] getName]]} {
            return 1
        }
    }
    return 0
}

set added 0
set kept  0
foreach bterm [$block getBTerms] {
    set net [$bterm getNet]
    if {$net eq "NULL" || [$net getSigType] ni {SIGNAL CLOCK} || [feeds_clock_mux $net]} { continue }
    set buffered 1
    set cells {}
    foreach iterm [$net getITerms] {
        lappend cells [$iterm getInst]
        if {![is_buffer [$iterm getInst]]} {
            set buffered 0
        }
    }
    if {$cells eq {}} { continue }
    if {!$buffered} {
        set name [format "port_buffer_%d" $added]
        set new [insert_buffer -buffer_cell $port_buffer -net [$net getName] -buffer_name $name -net_name ${name}_net]
        set cells [list [$block findInst [get_full_name $new]]]
        incr added
    }
    foreach inst $cells {
        $inst setDoNotTouch 1
        incr kept
    }
}
puts [format "Port buffers: %d added, %d kept from repair" $added $kept]
