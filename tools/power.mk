# ==============================================================================
# power.mk    parent-grid feed points for the IR-drop check
# ==============================================================================

FEED_PITCH_UM  ?= 24
FEED_LAYER     ?= M7
FEED_OUTPUT    ?= signoff/power_sources.toml

.PHONY: power-sources

# The points follow the outline and the grid only, so they are taken from the
# floorplan's database and committed with their generator.
power-sources: $(LAYOUT_RESULTS)/2_floorplan.odb flow/power_sources.tcl
	mkdir -p $(LAYOUT_DIR)
	printf 'read_db %s\nsource flow/power_sources.tcl\n' $< > $(LAYOUT_DIR)/power_sources.tcl
	FEED_PITCH_UM=$(FEED_PITCH_UM) FEED_LAYER=$(FEED_LAYER) FEED_OUTPUT=$(FEED_OUTPUT) \
	    $(LAYOUT_TOOL) -exit -no_init -threads 4 -no_splash $(LAYOUT_DIR)/power_sources.tcl
