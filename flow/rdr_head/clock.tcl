# Partition clock trees

# Estimate clock wires on Metal4
# The trunks from the north pins and from the read channel pins run on the
# upper signal layers, well above the cell pins.
set_wire_rc -clock -layer Metal4

# List the sinks of each tree
foreach clock [all_clocks] {
  puts "clock: [get_name $clock] reaches [llength [all_registers -clock $clock -edge_triggered]] registers"
}
