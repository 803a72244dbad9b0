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

# Place the memories' Metal5 stripes clear of their north and south edges
# The stripes are 2 um wide, VDD and VSS every 12 um; the grid keeps a
# stripe while it ends within its 2 um halo. At a fixed offset the last
# stripe lay on the memory's edge (the quality table's VSS stripe 0.03 um
# past its north edge, the banks' 0.34 um inside), where the signal wires
# to the cells beside the memory cross over: run top-c10-eco left 17
# router violations, 2 DRC errors and 4 LVS shorts, all on Metal4 and
# Metal5 at the west ends of these stripes on the quality table's north
# edge. The offset of each memory is chosen so that its last stripe ends
# 3.5 um inside the edge and the next one would end past the halo.
proc rdr_memory_stripe_offset {master} {
  set width 2.0
  set step 12.0
  set inside 3.5
  set height [expr {double([$master getHeight]) / [[ord::get_db_tech] getDbUnitsPerMicron]}]
  set lowest [expr {fmod($height - $inside - $width, $step)}]
  return [format %.2f [expr {$lowest + $width / 2.0}]]
}

# Reach the memories
# Their VDD!, VDDARRAY! and VSS! pins run upright on Metal4, so Metal5
# stripes cross them and join TopMetal1 stripes above. Each kind of
# memory has its own grid, for its own stripe offset. Metal5 is the only
# horizontal layer over a memory: with VDD and VSS every 6 um the stripes
# took a third of it, and the global route of run top-c13-grt overflowed
# by 1,000 tracks on Metal5, most over bank 6 and in the bank channel's
# centre, while the static drop was 0.55% against the 3% limit
# (signoff-top-ninth). The stripes now stand every 12 um.
foreach name [lsort -unique $memories] {
  set master [[ord::get_db] findMaster $name]
  set offset [rdr_memory_stripe_offset $master]
  puts "pdn: $name Metal5 stripes from $offset um"
  define_pdn_grid -name $name -macro -cells [list $name] -voltage_domains CORE -halo {2.0 2.0}
  add_pdn_stripe -grid $name -layer Metal5 -width 2.0 -pitch 24.0 -offset $offset
  add_pdn_stripe -grid $name -layer TopMetal1 -width 2.2 -pitch 50.4 -offset 25.2
  add_pdn_connect -grid $name -layers {Metal4 Metal5}
  add_pdn_connect -grid $name -layers {Metal5 TopMetal1}
  add_pdn_connect -grid $name -layers {TopMetal1 TopMetal2}
}
