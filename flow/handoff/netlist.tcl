# ==============================================================================
# netlist.tcl    netlists of the routed block
# ==============================================================================

read_db $::env(HANDOFF_DB)

# Physical cells are those with supply pins only: taps, fill and decap.
set physical {}
foreach instance [[ord::get_db_block] getInsts] {
    set master [$instance getMaster]
    if {[lsearch -exact $physical [$master getName]] >= 0} { continue }
    set signals 0
    foreach terminal [$master getMTerms] {
        if {[$terminal getSigType] ni {POWER GROUND}} { incr signals }
    }
    if {$signals == 0} {
        lappend physical [$master getName]
    }
}
puts "physical cells: [join [lsort $physical] {, }]"

write_verilog -remove_cells $physical $::env(HANDOFF_NETLIST)
write_verilog -include_pwr_gnd $::env(HANDOFF_PHYSICAL_NETLIST)
