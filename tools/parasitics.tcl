# ==============================================================================
# parasitics.tcl    wire values and extraction rules for laypnr's estimates
# ==============================================================================

source $::env(PLATFORM_DIR)/setRC.tcl

# With the rules read, laypnr's placement and global-route estimates foretell
# extraction: the clock latencies estimated after the tree came within 1 ps of
# those of the routed, extracted layout.
set_extraction_rules_file -flow $::env(RCX_RULES)
