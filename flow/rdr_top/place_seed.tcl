# Top placement seed

# Start global placement from the placement of a routed top
# Global placement by wirelength alone settles wherever its start leads: on
# nearly the same netlist and floorplan, fresh placements overflowed the
# global route by 2,790 to 9,844 tracks, where the placement that runs
# top-c3-route and top-c4-route were built on gave 1,842, all with
# TopMetal1 counted at its line and space (runs top-c5-grt,
# top-c4-grt-tm1). The named cells (registers and cells that carry a
# unit's name) are put where the seed has them and held there while the
# initial placement places the other gates, which synthesis numbers anew
# each time, around them. Global placement then starts from there, with
# every cell free (GLOBAL_PLACEMENT_ARGS skips its own initial placement).
set block [ord::get_db_block]
set seed_file [file join [file dirname [info script]] placement_seed.txt]

# Place the named cells from the seed
set seeded {}
set missing 0
set unseeded 0
set input [open $seed_file r]
while {[gets $input line] >= 0} {
  if {[string index $line 0] eq "#"} {
    continue
  }
  # Names keep their escaped hierarchy separators, so the line is split
  # without Tcl's list parsing.
  lassign [regexp -all -inline {\S+} $line] name x y
  set inst [$block findInst $name]
  if {$inst eq "NULL"} {
    incr missing
    continue
  }
  # Leave the AHB bridge to the placer
  # The seed holds the bridge's registers where the AHB pins stood before
  # they moved to the bank row 1 gap, east of it over bank 6; on
  # top-c13e-eco their hclk leaf net crossed the bank from the bank
  # channel and 12 clock pins reached 334 ps of slew (limit 150 ps).
  if {[string match {u_ahb_bridge*} $name]} {
    incr unseeded
    continue
  }
  $inst setLocation $x $y
  $inst setPlacementStatus FIRM
  lappend seeded $inst
}
close $input
puts "place: [llength $seeded] cells placed from the seed, $missing seed names not in the netlist, $unseeded bridge cells left to the placer"

# Start C2's cells in the bank channel
# The seed held registers of C2 lanes 0 and 5 and of its locator, about
# 170 of them, in the intake band under bank 0, and placement by
# wirelength kept them there, across bank row 0 from the rest of their
# lanes: on top-c12-eco the leaf clock nets of lane 0 that joined both
# sides ran 1,050 to 1,580 um for pins 250 to 320 um apart, round bank 0.
# C2 reads the banks, whose pins face the bank channel, and takes nothing
# from the partitions, so its cells that the seed put between the
# partitions' north edge and bank row 0 start just north of bank row 0.
set band_south 0
set band_north 0
foreach inst [$block getInsts] {
  set master [$inst getMaster]
  if {![$master isBlock]} {
    continue
  }
  set box [$inst getBBox]
  if {[$master getName] eq "rdr_head"} {
    set band_south [expr {max($band_south, [$box yMax])}]
  }
}
foreach inst [$block getInsts] {
  set master [$inst getMaster]
  if {[$master isBlock] && [$master getName] ne "rdr_head"} {
    set box [$inst getBBox]
    if {[$box yMin] >= $band_south && ($band_north == 0 || [$box yMin] < $band_north)} {
      set band_north [$box yMin]
      set row0_north [$box yMax]
    }
  }
}
set moved 0
foreach inst $seeded {
  if {![string match {u_c2*} [$inst getName]]} {
    continue
  }
  lassign [$inst getLocation] x y
  if {$y >= $band_south && $y < $band_north} {
    $inst setPlacementStatus PLACED
    $inst setLocation $x [expr {$row0_north + 20000}]
    $inst setPlacementStatus FIRM
    incr moved
  }
}
puts "place: $moved C2 cells moved from the intake band to the bank channel"

# Place the other cells around them
global_placement -density $::env(PLACE_DENSITY) -pad_left 0 -pad_right 0 -skip_nesterov_place

# Free the seeded cells for global placement
foreach inst $seeded {
  $inst setPlacementStatus PLACED
}

# Keep the seed through global placement
# The flow's global placement script passes -force_center_initial_place,
# which puts every cell at the die centre before the Nesterov placement
# and so throws the seed away: two runs of the same netlist from
# different seeds gave the same placement to the last database unit.
rename global_placement rdr_global_placement
proc global_placement {args} {
  set index [lsearch -exact $args -force_center_initial_place]
  if {$index >= 0} {
    set args [lreplace $args $index $index]
  }
  rdr_global_placement {*}$args
}
