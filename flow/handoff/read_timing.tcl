# ==============================================================================
# read_timing.tcl    fresh timing session on the hand-off views
# ==============================================================================

foreach library $::env(READ_LIBS) {
    read_liberty $library
}

# Every message between the markers is a fault of the views.
puts "views: begin"
read_verilog $::env(READ_NETLIST)
link_design miastko_ilb
read_spef $::env(READ_SPEF)
read_sdc $::env(READ_SDC)
with_output_to_variable unconstrained [list check_setup -verbose -unconstrained_endpoints]
puts -nonewline $unconstrained
puts "views: end"

report_worst_slack -max -digits 4
report_worst_slack -min -digits 4

set channel [open $::env(READ_MARGINS) w]
foreach port [get_ports *] {
    set name [get_full_name $port]
    puts $channel [join [list $name [get_property $port slack_max] [get_property $port slack_min]] \t]
}
close $channel
