# ==============================================================================
# functional_copy.tcl    netlist copy for the functional-mode equivalence proof
# ==============================================================================

if {[llength $argv] != 6} {
    puts stderr "usage: tclsh functional_copy.tcl SOURCE TARGET TOP OUTPUT MUX_PATTERN MUX_COUNT"
    exit 2
}
lassign $argv source target top output mux_pattern mux_count

set channel [open $source]
set text [read $channel]
close $channel

# ------------------------------------------------------------------------------
# Root clock muxes
# ------------------------------------------------------------------------------

# eqcheck takes a library clock gate for an enable only where the clock reaches
# it through buffers and gates, and the AND-OR cell of each root mux breaks
# that. With scan_mode held at 0 the mux passes A1 alone, so it becomes a
# buffer of A1 in both designs.
set found 0
set edited ""
set start 0
foreach {whole master name pins} [regexp -all -inline -indices {(AO22\w+)\s+(\\?[^\s(]+)\s*\(([^;]*)\);} $text] {
    set instance [string range $text {*}$name]
    if {![string match $mux_pattern [string trimleft $instance \\]]} continue
    set connections [dict create]
    foreach {- pin net} [regexp -all -inline {\.(\w+)\s*\(\s*([^()]*?)\s*\)} [string range $text {*}$pins]] {
        dict set connections $pin $net
    }
    if {![dict exists $connections A1] || ![dict exists $connections Y]} {
        puts stderr "functional_copy: $instance has no A1 or Y"
        exit 1
    }
    append edited [string range $text $start [expr {[lindex $whole 0] - 1}]]
    append edited "BUFx2_ASAP7_75t_R $instance (.A([dict get $connections A1] ), .Y([dict get $connections Y] ));"
    set start [expr {[lindex $whole 1] + 1}]
    incr found
}
append edited [string range $text $start end]
if {$found != $mux_count} {
    puts stderr "functional_copy: $found instances match $mux_pattern in $source, not $mux_count"
    exit 1
}
set lines [split $edited \n]

# ------------------------------------------------------------------------------
# Output port
# ------------------------------------------------------------------------------

# Top module: non-ANSI header, one declaration a line
set first [lsearch -regexp $lines "^\\s*module\\s+[string map {\\ \\\\} $top]\\s*\\("]
if {$first < 0} {
    puts stderr "functional_copy: no module $top in $source"
    exit 1
}
set last [lsearch -start $first -regexp $lines {\);\s*$}]
set end [lsearch -start $last -regexp $lines {^\s*endmodule\M}]
regexp {\((.*)\)\s*;} [join [lrange $lines $first $last] " "] -> names
set ports [lmap name [split $names ,] {string trim $name}]
set kept [lsearch -all -inline -exact -not $ports $output]
if {[llength $kept] != [llength $ports] - 1 || $end < 0} {
    puts stderr "functional_copy: $top in $source has no port $output"
    exit 1
}

# Its declaration turns into a wire, or goes where the body has a wire already
set declaration(output) -1
set declaration(wire) -1
for {set index $last} {$index < $end} {incr index} {
    if {[regexp {^\s*(output|wire)\M(.*?)([^\s\]]+)\s*;\s*$} [lindex $lines $index] -> kind range name] && $name eq $output} {
        set declaration($kind) $index
    }
}
if {$declaration(output) < 0} {
    puts stderr "functional_copy: no output declaration of $output in $top"
    exit 1
}
if {$declaration(wire) >= 0} {
    set lines [lreplace $lines $declaration(output) $declaration(output)]
} else {
    lset lines $declaration(output) [regsub {^(\s*)output(\s+wire)?\M} [lindex $lines $declaration(output)] {\1wire}]
}
set lines [lreplace $lines $first $last "module ${top}([join $kept {, }]);"]

set channel [open $target w]
puts -nonewline $channel [join $lines \n]
close $channel
