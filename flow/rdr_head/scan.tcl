# Partition scan chains

source $::env(RDR_FLOW_LIB)/floorplan.tcl
source $::env(RDR_FLOW_LIB)/scan.tcl

# Stitch two chains by location
# The read channel tree comes first and the fragment port's tree last, so
# each chain changes tree once, through a lockup latch.
rdr_stitch_chains 2 0 {clk_rd clk_div4 clk_div2} 40.0 {}

# Join the new cells to the supplies
global_connect
