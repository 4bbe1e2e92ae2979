# expect: FAIL  pin sides
# ==============================================================================
# floorplan_moved_pin.tcl    request valid moved to the south edge
# ==============================================================================

place_pin -pin_name req_valid -layer M5 -location {5.0 0.0} -force_to_die_boundary
