# Top global routing setup

# Read the constraints again as the partition does
source $::env(RDR_FLOW_LIB)/pre_route.tcl

# Put diodes at the partitions' edges
source $::env(RDR_FLOW_LIB)/partition_antennas.tcl

# Set the top's own layer reserve
# The floorplan stored the partition's figures in the database.
source $::env(FASTROUTE_TCL)
