# ==============================================================================
# parent.tcl    the block as a parent instantiates it
# ==============================================================================

foreach lef $::env(PARENT_LEFS) {
    read_lef $lef
}
foreach library $::env(PARENT_LIBS) {
    read_liberty $library
}
read_verilog $::env(PARENT_NETLIST)
link_design parent

set master [[[ord::get_db_block] findInst bridge] getMaster]
puts "bridge master: [$master getName] [$master getType] from [[$master getLib] getName]"
puts "bridge timing cell: [get_full_name [get_lib_cells */miastko_ilb]]"

# Core clock at the period of the grade read
create_clock -name core_clk -period $::env(PARENT_CORE_PERIOD_PS) [get_ports clock]
set_propagated_clock [all_clocks]
set_input_delay 0 -clock core_clk [get_ports data_in]
set_output_delay 0 -clock core_clk [get_ports data_out]

# Parent register into the block, and the block into a parent register
foreach delay {max min} {
    report_checks -path_delay $delay -from [get_pins launch/CLK] -through [get_pins bridge/req_valid] \
        -format full_clock_expanded -digits 3
    report_checks -path_delay $delay -through [get_pins bridge/rsp_valid] -to [get_pins capture/D] \
        -format full_clock_expanded -digits 3
}
