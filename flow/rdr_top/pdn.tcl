# Top power grid

# Connect the supply pins
add_global_connection -net VDD -pin_pattern {^VDD$} -power
add_global_connection -net VSS -pin_pattern {^VSS$} -ground
add_global_connection -net VDD -pin_pattern {^VDD!$} -power
add_global_connection -net VDD -pin_pattern {^VDDARRAY!$} -power
add_global_connection -net VSS -pin_pattern {^VSS!$} -ground
global_connect
set_voltage_domain -name CORE -power VDD -ground VSS

# Build the core grid
# Cell rails on Metal1 feed TopMetal1 stripes through stacked vias, and
# horizontal TopMetal2 straps tie the stripes together and carry the
# block's supply pins. The straps are 4.8 um wide, so the wide-line
# spacing of TopMetal2 never applies; their pairs still keep 10 um apart.
define_pdn_grid -name core -voltage_domains CORE -pins TopMetal2
add_pdn_stripe -grid core -layer Metal1 -width 0.44 -followpins
add_pdn_stripe -grid core -layer TopMetal1 -width 2.2 -pitch 50.4 -offset 25.2
add_pdn_stripe -grid core -layer TopMetal2 -width 4.8 -spacing 10.0 -pitch 60.0 -offset 20.0
add_pdn_connect -grid core -layers {Metal1 TopMetal1}
add_pdn_connect -grid core -layers {TopMetal1 TopMetal2}

# Find the macros by kind
set heads {}
set memories {}
foreach inst [[ord::get_db_block] getInsts] {
  set master [$inst getMaster]
  if {![$master isBlock]} {
    continue
  }
  if {[string match RM_IHPSG13_* [$master getName]]} {
    lappend memories [$master getName]
  } else {
    lappend heads [$master getName]
  }
}

# Join the partitions' TopMetal1 supply pins from the straps above
define_pdn_grid -name partitions -macro -cells [lsort -unique $heads] -voltage_domains CORE -halo {5.0 5.0}
add_pdn_connect -grid partitions -layers {TopMetal1 TopMetal2}

# Reach the memories
# Their VDD!, VDDARRAY! and VSS! pins run upright on Metal4, so Metal5
# stripes cross them and join TopMetal1 stripes above.
define_pdn_grid -name memories -macro -cells [lsort -unique $memories] -voltage_domains CORE -halo {2.0 2.0}
add_pdn_stripe -grid memories -layer Metal5 -width 2.0 -pitch 12.0 -offset 4.0
add_pdn_stripe -grid memories -layer TopMetal1 -width 2.2 -pitch 50.4 -offset 25.2
add_pdn_connect -grid memories -layers {Metal4 Metal5}
add_pdn_connect -grid memories -layers {Metal5 TopMetal1}
add_pdn_connect -grid memories -layers {TopMetal1 TopMetal2}
