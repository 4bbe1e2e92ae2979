# expect: chain 2 shifts through
# ==============================================================================
# scan_cut_chain.tcl    chain 2 cut ahead of its middle flop
# ==============================================================================

# The middle flop takes its scan input straight from scan_in[2], so the first
# half of the chain drops out of it.
set block  [ord::get_db_block]
set lines  [split [read [open $::env(SCAN_CHAINS)]] "\n"]
set first  [expr {[lsearch -exact $lines "chain 2"] + 1}]
set last   [expr {[lsearch -exact [lrange $lines $first end] ""] + $first - 1}]
set middle [string trim [lindex $lines [expr {($first + $last) / 2}]]]

set scan_input [[$block findInst $middle] findITerm SI]
$scan_input disconnect
$scan_input connect [[$block findBTerm {scan_in[2]}] getNet]
puts "scan_cut_chain: $middle takes scan_in\[2\]"
