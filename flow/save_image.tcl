# ==============================================================================
# save_image.tcl    pictures of the placed layout
# ==============================================================================

read_lef $::env(TECH_LEF)
foreach lef [concat $::env(SC_LEF) $::env(ADDITIONAL_LEFS)] {
    read_lef $lef
}
read_def $::env(RESULTS_DIR)/3_place.odb.def

# Display settings take effect only in a window, so the pictures are taken in
# one that is never shown.
gui::show {
    gui::set_display_controls "Nets/*" visible false
    gui::set_display_controls "Instances/Physical/*" visible false
    gui::set_display_controls "Misc/Instances/Pins" visible false
    gui::fit
    save_image -resolution 0.08 $::env(REPORTS_DIR)/placed.png

    gui::set_display_controls "Heat Maps/Estimated Congestion (RUDY)" visible true
    save_image -resolution 0.08 $::env(REPORTS_DIR)/placed_rudy.png
} false
