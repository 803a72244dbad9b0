# Top names for the netlist and parasitics

# Drop the backslash from antenna diode names
# The diodes at the partitions' edges are named after the pin that they
# guard. Where that pin's cell name holds an escaped hierarchy separator,
# the diode's name kept the backslash (antenna_u_intake3\_word_last...),
# and the timer refused the parasitics file that carried it (STA-1670 in
# run top-c2-route4). The flow's final stage sources this before it writes
# the netlist and extracts the parasitics.
set block [ord::get_db_block]
set renamed 0
foreach inst [$block getInsts] {
  set name [$inst getName]
  if {![string match antenna_* $name] || [string first "\\" $name] < 0} {
    continue
  }
  set new_name [string map [list "\\" ""] $name]
  if {[$block findInst $new_name] ne "NULL"} {
    error "names: $new_name is taken, so $name cannot be renamed"
  }
  $inst rename $new_name
  incr renamed
}
puts "names: $renamed antenna diode names without a backslash"
