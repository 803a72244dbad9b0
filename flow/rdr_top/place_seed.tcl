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
  $inst setLocation $x $y
  $inst setPlacementStatus FIRM
  lappend seeded $inst
}
close $input
puts "place: [llength $seeded] cells placed from the seed, $missing seed names not in the netlist"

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
