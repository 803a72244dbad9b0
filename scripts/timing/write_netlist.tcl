# Netlist of a database for the flat sessions

# Read the database
read_db $::env(TIMING_ODB)
set block [ord::get_db_block]

# Find the masters without a signal pin
# Fillers and decoupling cells have supply pins only and take no part in
# timing. Antenna diodes have a signal pin and are kept, because the
# extraction keeps their pins as nodes of the nets that they guard, and a
# diode pin can lie on the wire between a driver and its loads.
set supply_only {}
foreach lib [[ord::get_db] getLibs] {
  foreach master [$lib getMasters] {
    set signal_pins 0
    foreach mterm [$master getMTerms] {
      if {[$mterm getSigType] ni {POWER GROUND}} {
        incr signal_pins
      }
    }
    if {!$signal_pins} {
      lappend supply_only [$master getName]
    }
  }
}

# Count the antenna diodes that the netlist keeps
set diodes 0
foreach inst [$block getInsts] {
  if {[[$inst getMaster] getType] eq "CORE_ANTENNACELL"} {
    incr diodes
  }
}

# Write the cells and nets
write_verilog -remove_cells $supply_only $::env(TIMING_NETLIST)
puts "timing: wrote $::env(TIMING_NETLIST) from $::env(TIMING_ODB), with $diodes antenna diodes"
