# Partition power grid

# Connect the supply pins
add_global_connection -net VDD -pin_pattern {^VDD$} -power
add_global_connection -net VSS -pin_pattern {^VSS$} -ground
add_global_connection -net VDD -pin_pattern {^VDD!$} -power
add_global_connection -net VDD -pin_pattern {^VDDARRAY!$} -power
add_global_connection -net VSS -pin_pattern {^VSS!$} -ground
global_connect
set_voltage_domain -name CORE -power VDD -ground VSS

# Build the core grid
# Cell rails on Metal1 feed TopMetal1 stripes through stacked vias.
# Metal5 stays free of straps here, since a Metal5 strap parallel to the
# rails would block every stacked via of the other supply beneath it.
# TopMetal1 carries the partition's supply pins, which the top joins from
# TopMetal2.
define_pdn_grid -name core -voltage_domains CORE -pins TopMetal1
add_pdn_stripe -grid core -layer Metal1 -width 0.44 -followpins
add_pdn_stripe -grid core -layer TopMetal1 -width 2.2 -pitch 50.4 -offset 25.2
add_pdn_connect -grid core -layers {Metal1 TopMetal1}

# Reach the staging buffer
# Its VDD!, VDDARRAY! and VSS! pins run upright on Metal4, so Metal5
# stripes cross them and join the TopMetal1 stripes above.
set macros {}
foreach inst [[ord::get_db_block] getInsts] {
  if {[[$inst getMaster] isBlock]} {
    lappend macros [[$inst getMaster] getName]
  }
}
define_pdn_grid -name staging -macro -cells [lsort -unique $macros] -voltage_domains CORE -halo {2.0 2.0}
add_pdn_stripe -grid staging -layer Metal5 -width 2.0 -pitch 12.0 -offset 4.0
add_pdn_connect -grid staging -layers {Metal4 Metal5}
add_pdn_connect -grid staging -layers {Metal5 TopMetal1}
