# ==============================================================================
# shift_hold.tcl    hold repair in scan shift after the clock trees
# ==============================================================================

# In shift, scan_clk reaches all four trees, whose insertion differs by up to
# 165 ps, so paths between trees and the link outputs miss hold that the
# functional repair never sees (run r2: 167 endpoints, down to -122 ps at SS).
# This stage repairs hold in the shift mode at both corners, on the database
# of the tree, and writes it back for global routing, whose repair then works
# in the functional mode again.

source $::env(SCRIPTS_DIR)/load.tcl
load_design 4_cts.odb 4_cts.sdc

# The shift constraints replace the functional ones in this session. Behind
# the tree, port delays count from the registers' mean clock arrival.
set ::clock_tree_built 1
read_sdc -mode shift $::env(FLOW_SHIFT_SDC_FILE)
define_scene shift_fast -mode shift -liberty $::env(FAST_LIB_FILES)
define_scene shift_slow -mode shift -liberty $::env(SLOW_LIB_FILES)
set_mode shift
set_propagated_clock [all_clocks]
estimate_parasitics -placement

puts "Shift hold before repair"
report_worst_slack -min
report_tns -min

repair_timing -hold -hold_margin $::env(SHIFT_HOLD_MARGIN)
detailed_placement
check_placement -verbose
estimate_parasitics -placement

puts "Shift hold after repair"
report_worst_slack -min
report_worst_slack -max

write_db $::env(RESULTS_DIR)/4_cts.odb
