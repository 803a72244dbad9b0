# Routed top parasitics before the repair

# Extract in a session of its own
# The repair keeps most routed wires, which an extraction in its own
# session would reorder into a form that the detailed router misreads.
read_db $::env(RDR_ODB)
source $::env(RDR_BLOCK_DIR)/eco_parasitics.tcl
write_corner_parasitics $::env(RDR_SPEF)
