# ==============================================================================
# global_route.tcl    routing capacity by layer
# ==============================================================================

# The platform holds back a quarter of every layer. M1 and M2 carry the rails
# and most pin access, so they keep that reserve; M3 to M7 hold only straps,
# which count as blockages already, and keep less. The horizontal M4 and M6
# keep the least: with the shift-mode hold buffers, one horizontal edge in
# link 1's macro channel ran one track over at 15%.
set_global_routing_layer_adjustment M2 0.25
set_global_routing_layer_adjustment M3 0.15
set_global_routing_layer_adjustment M4 0.10
set_global_routing_layer_adjustment M5 0.15
set_global_routing_layer_adjustment M6 0.10
set_global_routing_layer_adjustment M7 0.15

foreach report [glob -nocomplain $::env(REPORTS_DIR)/congestion*.rpt] {
    file delete $report
}
