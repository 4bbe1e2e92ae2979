# ==============================================================================
# abstract.tcl    abstract LEF of the routed block
# ==============================================================================

read_db $::env(HANDOFF_DB)

# Obstructions follow the drawn shapes of each layer, grown until close
# neighbours merge, so that the parent can still reach the M6 straps from
# above wherever the block leaves M7 free.
write_abstract_lef $::env(HANDOFF_LEF)
