# Top scan chains

source $::env(RDR_FLOW_LIB)/floorplan.tcl
source $::env(RDR_FLOW_LIB)/scan.tcl

# Put the partitions' reset release cells at their reset pins first, so
# that the chains are stitched through them where they stand
source [file join [file dirname [info script]] place_release.tcl]

# Put the banks' read registers at their memories' data output pins
source [file join [file dirname [info script]] place_read_registers.tcl]

# Stitch the top's four chains by location
# The top's chains are 8 to 11 of the block. The divided trees come first
# and the AHB tree last, so that a chain changes tree only between clocks
# whose paths are already timed or bounded. The divider flops stay out,
# since their clock stops in the test modes. Their names carry an escaped
# hierarchy separator (u_clk_div\/div4_q...), so the pattern spans it with
# a wildcard: written with a plain separator, it matched neither flop, and
# the scan flush of run top-c2-route4 found both in chain 10.
rdr_stitch_chains 4 8 {clk_div2 clk_div4 clk_core hclk} 40.0 {u_clk_div*div*_q*}

# Join the new cells to the supplies
global_connect
