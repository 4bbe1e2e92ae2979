# ==============================================================================
# routed_image.tcl    picture of the routed layout
# ==============================================================================

read_lef $::env(TECH_LEF)
foreach lef [concat $::env(SC_LEF) $::env(ADDITIONAL_LEFS)] {
    read_lef $lef
}
read_def $::env(RESULTS_DIR)/6_final.def

# Display settings take effect only in a window, which is never shown.
gui::show {
    gui::set_display_controls "Instances/Physical/*" visible false
    gui::set_display_controls "Nets/Power" visible false
    gui::set_display_controls "Nets/Ground" visible false
    gui::set_display_controls "Misc/Instances/Pins" visible false
    gui::fit
    save_image -resolution $::env(IMAGE_RESOLUTION) $::env(IMAGE_FILE)
} false
