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

# Buffer each scan input at its port
# Global placement buffered the ports before the chains existed, so each
# scan input reached its first register, or the partition's pin, on a bare
# port net: sign-off of run top-c10-route found scan_in[11] driving the
# scan input of u_bank_port7/write_word[47] with no buffer between. A
# buffer at the port gives the repairs of the next stages a driver to size
# and a net to buffer.
proc rdr_buffer_scan_input {bterm} {
  set block [ord::get_db_block]
  set outer [$bterm getNet]
  if {$outer eq "NULL" || [llength [$outer getITerms]] == 0} {
    return 0
  }
  set stem [string map {[ _ ] {}} [$bterm getName]]
  set buffer [odb::dbInst_create $block [[ord::get_db] findMaster sg13g2_buf_4] ${stem}_port_buf]
  set inner [odb::dbNet_create $block ${stem}_port_net]
  foreach iterm [$outer getITerms] {
    $iterm disconnect
    $iterm connect $inner
  }
  [$buffer findITerm A] connect $outer
  [$buffer findITerm X] connect $inner
  set box [$bterm getBBox]
  # The scan ports lie on the north edge, so the buffer starts just south.
  $buffer setLocation [$box xMin] [expr {[$box yMin] - [rdr_dbu 20]}]
  $buffer setPlacementStatus PLACED
  return 1
}

set buffered 0
foreach bterm [[ord::get_db_block] getBTerms] {
  if {[string match {scan_in*} [$bterm getName]]} {
    incr buffered [rdr_buffer_scan_input $bterm]
  }
}
puts "scan: $buffered scan inputs buffered at their ports"

# Join the new cells to the supplies
global_connect
