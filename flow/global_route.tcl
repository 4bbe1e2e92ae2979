# ==============================================================================
# global_route.tcl    routing capacity by layer
# ==============================================================================

# The platform holds back a quarter of every layer. M1 and M2 carry the rails
# and most pin access, so they keep that reserve; M3 to M7 hold only straps,
# which count as blockages already, and keep less.
set_global_routing_layer_adjustment M2 0.25
set_global_routing_layer_adjustment M3 0.15
set_global_routing_layer_adjustment M4 0.15
set_global_routing_layer_adjustment M5 0.15
set_global_routing_layer_adjustment M6 0.15
set_global_routing_layer_adjustment M7 0.15

foreach report [glob -nocomplain $::env(REPORTS_DIR)/congestion*.rpt] {
    file delete $report
}
