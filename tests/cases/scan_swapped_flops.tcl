# expect: chain 0 position 1000 shifts as chain 1 position 1000
# ==============================================================================
# scan_swapped_flops.tcl    one flop of chains 0 and 1 swapped
# ==============================================================================

# Both flops trade their scan input and the scan input that they feed, so each
# chain keeps its length and only the chain definitions turn wrong.
set lines [split [read [open $::env(SCAN_CHAINS)]] "\n"]

proc flop_at {chain position} {
    set first [lsearch -exact $::lines "chain $chain"]
    return [[ord::get_db_block] findInst [string trim [lindex $::lines [expr {$first + 1 + $position}]]]]
}

set pins {}
foreach chain {0 1} {
    foreach position {1000 1001} {
        set iterm [[flop_at $chain $position] findITerm SI]
        lappend pins $iterm [$iterm getNet]
    }
}
lassign $pins first_in first_net first_next first_next_net second_in second_net second_next second_next_net

foreach {iterm net} [list $first_in $second_net $second_in $first_net \
                          $first_next $second_next_net $second_next $first_next_net] {
    $iterm disconnect
    $iterm connect $net
}
puts "scan_swapped_flops: position 1000 of chains 0 and 1 swapped"
