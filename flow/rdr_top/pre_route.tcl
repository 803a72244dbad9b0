# Top global routing setup

# Read the constraints again as the partition does
source $::env(RDR_FLOW_LIB)/pre_route.tcl

# Put diodes at the partitions' edges
source $::env(RDR_FLOW_LIB)/partition_antennas.tcl

# Set the top's own layer reserve
# The floorplan stored the partition's figures in the database.
source $::env(FASTROUTE_TCL)

# Let the legalizer reach farther after the repairs of this stage
# The repair after global routing can buffer a net where its route crosses
# a partition, and such a buffer lies farther from a free row than the
# legalizer's default reach of 500 sites and 100 rows (DPL-0036 on two
# buffers in the first run).
rename detailed_placement rdr_detailed_placement
proc detailed_placement {args} {
  rdr_detailed_placement -max_displacement {1000 600} {*}$args
}

# Let the incremental global routes of this stage end with overflow too
rename global_route rdr_global_route
proc global_route {args} {
  if {"-end_incremental" in $args && "-allow_congestion" ni $args} {
    lappend args -allow_congestion
  }
  rdr_global_route {*}$args
}
