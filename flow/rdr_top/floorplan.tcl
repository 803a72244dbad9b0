# Top floorplan

source $::env(RDR_FLOW_LIB)/floorplan.tcl
set block [ord::get_db_block]

# Keep the clock wrappers' delay cells
# The bypass inputs of the divider muxes go through delay cells that match
# the divider flop's clock-to-output in the test modes; the buffer removal
# below would take them out as plain buffers.
# Names keep the hierarchy separator escaped, as in u_clk_div\/u_div2_delay\/u_cell.
foreach inst [$block getInsts] {
  if {[regexp {_delay\\?/u_cell$} [$inst getName]] && [string match sg13g2_dlygate* [[$inst getMaster] getName]]} {
    set_dont_touch [$inst getName]
    puts "floorplan: kept clock delay cell [$inst getName]"
  }
}

# Remove the synthesis buffers before measuring
remove_buffers

# Swap in scan registers
# Done before the power grid exists, where scan_replace is stable.
scan_replace

# Find the macros
# Partitions and memories are told apart by master, and each is ordered by
# the index in its instance name (head 0 to 3, bank 0 to 7).
set heads {}
set banks {}
set table ""
foreach inst [$block getInsts] {
  set master [[$inst getMaster] getName]
  if {$master eq "rdr_head"} {
    lappend heads $inst
  } elseif {[string match RM_IHPSG13_1P_512x64* $master]} {
    lappend banks $inst
  } elseif {[string match RM_IHPSG13_2P_256x16* $master]} {
    set table $inst
  }
}
proc rdr_index {inst} {
  regexp {(\d+)} [$inst getName] -> index
  return $index
}
set heads [lsort -command {apply {{a b} {expr {[rdr_index $a] - [rdr_index $b]}}}} $heads]
set banks [lsort -command {apply {{a b} {expr {[rdr_index $a] - [rdr_index $b]}}}} $banks]
puts "floorplan: heads [lmap inst $heads {$inst getName}]"
puts "floorplan: banks [lmap inst $banks {$inst getName}]"
puts "floorplan: quality table [$table getName]"

set head_master [[lindex $heads 0] getMaster]
set head_width [rdr_um [$head_master getWidth]]
set head_height [rdr_um [$head_master getHeight]]
set bank_master [[lindex $banks 0] getMaster]
set bank_width [rdr_um [$bank_master getWidth]]
set bank_height [rdr_um [$bank_master getHeight]]
set table_width [rdr_um [[$table getMaster] getWidth]]
set table_height [rdr_um [[$table getMaster] getHeight]]

# Stack the bands from south to north
# The intake band holds the four capture lanes and the boundary hold
# delays. The bank channel holds the quality check, the bank ports, C2
# and the frame output. The north band holds the escape of the north pins;
# the AHB bridge, the registers and the write path's middle stage stand in
# the gaps of bank row 1 and the channel.
set margin_x 9.6
set margin_y 7.56

# Leave a wider routing margin under the partition row
# The read channel nets run under the partitions, between the top's pins
# on the south edge, the input buffers in the channels and the partitions'
# own pins on their south edges. No track over a partition is free, and
# in run top-c2-grt4 a 7.56 um margin overflowed by 100 to 270 tracks a
# 200 um tile there.
set margin_south 15.12
set site_width 0.48
set row_height 3.78
set intake_band 80.0
# Keep the north band narrow and give its height to the bank channel
# The channel's horizontal tracks are the top's bottleneck: in run
# top-c9b-grt its horizontal edges overflowed by 1,021 of 2,808 tracks,
# with 1,548 mm of global route on Metal3 and Metal5 between x 1,600 and
# 2,800 um, mostly the intake lanes' words to all eight bank ports and the
# bank read chains, while the north band overflowed by 71. The band keeps
# 24 um for the north pins' escape.
set north_band 24.0

# Size the bank channel for 50% utilization outside the partitions
# The channel starts at 200 um and grows until cells and memories fill half
# of the core outside the partitions, with the die 2.2 times as wide as tall.
lassign [rdr_design_area] cell_area macro_area
set head_area [expr {4 * $head_width * $head_height}]
set bank_channel 200.0
while {1} {
  set stack [expr {$head_height + $intake_band + 2 * $bank_height + $bank_channel + $north_band}]
  set die_height [rdr_snap_up [expr {$stack + $margin_south + $margin_y}] [expr {2 * $row_height}]]
  set die_width [rdr_snap_up [expr {2.2 * $die_height}] [expr {2 * $site_width}]]
  set core_width [expr {$die_width - 2 * $margin_x}]
  set core_height [expr {$die_height - $margin_south - $margin_y}]
  set outside [expr {$core_width * $core_height - $head_area}]
  set utilization [expr {($cell_area + $macro_area - $head_area) / $outside}]
  if {$utilization <= 0.50} {
    break
  }
  set bank_channel [expr {$bank_channel + 2 * $row_height}]
}

set row_partitions $margin_south
set row_intake [expr {$row_partitions + $head_height}]
set row_bank0 [expr {$row_intake + $intake_band}]
set row_channel [expr {$row_bank0 + $bank_height}]
set row_bank1 [expr {$row_channel + $bank_channel}]
set row_north [expr {$row_bank1 + $bank_height}]
set core_top [expr {$row_north + $north_band}]

puts [format "floorplan: partition row %.2f um, intake band %.2f um, bank row 0 %.2f um" $head_height $intake_band $bank_height]
puts [format "floorplan: bank channel %.2f um, bank row 1 %.2f um, north band %.2f um" $bank_channel $bank_height $north_band]
puts [format "floorplan: die %.2f x %.2f um, aspect %.2f" $die_width $die_height [expr {$die_width / $die_height}]]
puts [format "floorplan: utilization outside the partitions %.1f%%" [expr {100.0 * $utilization}]]

initialize_floorplan -site CoreSite \
  -die_area [list 0 0 $die_width $die_height] \
  -core_area [list $margin_x $margin_south [expr {$margin_x + $core_width}] [expr {$margin_south + $core_height}]]
source $::env(MAKE_TRACKS)

# Place the partition row
# The four heads sit west to east along the south edge with equal channels
# of at most 50 um, centred on the die.
set head_channel [expr {min(50.0, ($core_width - 4 * $head_width) / 5)}]
set row_width [expr {4 * $head_width + 3 * $head_channel}]
set x [expr {($die_width - $row_width) / 2}]
set head_x {}
foreach inst $heads {
  set x [expr {round($x / $site_width) * $site_width}]
  rdr_place_macro $inst $x $row_partitions R0
  lappend head_x $x
  set x [expr {$x + $head_width + $head_channel}]
}
puts [format "floorplan: partition channels %.2f um" $head_channel]

# Put a memory on the site and row grid
# Its pins then lie on the manufacturing grid, which the router requires,
# and its edges line up with the rows beside it.
proc rdr_place_memory {inst x y orientation} {
  set site_width 0.48
  set row_height 3.78
  set core [[ord::get_db_block] getCoreArea]
  set x0 [rdr_um [$core xMin]]
  set y0 [rdr_um [$core yMin]]
  set x [expr {$x0 + round(($x - $x0) / $site_width) * $site_width}]
  set y [expr {$y0 + round(($y - $y0) / $row_height) * $row_height}]
  rdr_place_macro $inst $x $y $orientation
}

# Place the bank rows
# Row 0 is mirrored so that its pins face north into the bank channel, with
# the quality table at the centre between banks 1 and 2. Row 1 faces south
# into the same channel.
# In row 0 the two gaps beside the quality table are the widest: the
# wires between the intake band and the bank channel gather at the centre,
# where the quality table and the dividers are, and run top-c2-grt4
# overflowed most there. The outer gaps are 60 um and the gaps between
# banks 0 and 1 and between banks 2 and 3 are 80 um.
set outer_gap 60.0
set bank_gap 80.0
set table_gap [expr {($core_width - 4 * $bank_width - $table_width - 2 * $outer_gap - 2 * $bank_gap) / 2}]
set x [expr {$margin_x + $outer_gap}]
rdr_place_memory [lindex $banks 0] $x $row_bank0 MX
set x [expr {$x + $bank_width + $bank_gap}]
rdr_place_memory [lindex $banks 1] $x $row_bank0 MX
set x [expr {$x + $bank_width + $table_gap}]
# Put the table's north edge on or below the banks' north edges
# Rounded to the nearest row, the table stood 2.4 um above the banks and
# into the first row of the bank channel along its whole width; on
# top-c12-route 32 router violations lay at its north-east corner and on
# trial top-c12d about 300 along its north edge beyond its pins.
set core_y0 [rdr_um [[[ord::get_db_block] getCoreArea] yMin]]
set table_y [expr {$core_y0 + floor(($row_bank0 + $bank_height - $table_height - $core_y0) / $row_height) * $row_height}]
rdr_place_memory $table $x $table_y MX
set table_x $x
set x [expr {$x + $table_width + $table_gap}]
rdr_place_memory [lindex $banks 2] $x $row_bank0 MX
set x [expr {$x + $bank_width + $bank_gap}]
rdr_place_memory [lindex $banks 3] $x $row_bank0 MX
puts [format "floorplan: bank row 0 gaps %.2f um outside, %.2f um between banks, %.2f um beside the quality table" $outer_gap $bank_gap $table_gap]

set gap [expr {($core_width - 4 * $bank_width) / 5}]
set x [expr {$margin_x + $gap}]
foreach index {4 5 6 7} {
  rdr_place_memory [lindex $banks $index] $x $row_bank1 R0
  set x [expr {$x + $bank_width + $gap}]
}
puts [format "floorplan: bank row gaps %.2f um" $gap]

# Keep cells out of the space under the quality table
# The table is shorter than the banks and sits flush with their north
# edges, which leaves room under it. No vertical track passes over the
# table (Metal2 to Metal4 are its own), so a cell placed under it that
# joins the bank channel is wired straight over it; in run top-c2-grt5
# such nets overflowed the table by up to 35 tracks a tile.
set table_box [$table getBBox]
create_blockage -region [list $table_x $row_bank0 [expr {$table_x + $table_width}] [rdr_um [$table_box yMin]]]
puts [format "floorplan: closed to cells under the quality table, %.2f um" [expr {[rdr_um [$table_box yMin]] - $row_bank0}]]

# Keep cells out of the partition channels
# No horizontal track is free over a partition, so a cell in a channel that
# joins logic on the far side of a partition is wired around it through
# the intake band. The south ends stay open for the read channel input
# buffers, and the north ends for the clock dividers at the die centre.
set channel_bottom [expr {$row_partitions + 40.0}]
set channel_top [expr {$die_height / 2 - 40.0}]
foreach x [lrange $head_x 1 end] {
  set west [expr {$x - $head_channel}]
  create_blockage -region [list $west $channel_bottom $x $channel_top]
}
puts [format "floorplan: partition channels closed to cells from %.2f to %.2f um" $channel_bottom $channel_top]

# Thin out the open core beside the partition row
# Cells placed there reach the bank channel only through the ends of bank
# row 0, and a unit split between the west and east sides is wired across
# the die. The partial blockages bind global placement only.
set beside_density 20
set west_end [expr {[lindex $head_x 0] - 5.0}]
set east_start [expr {[lindex $head_x end] + $head_width + 5.0}]
create_blockage -region [list $margin_x $row_partitions $west_end $row_intake] -max_density $beside_density
create_blockage -region [list $east_start $row_partitions [expr {$margin_x + $core_width}] $row_intake] -max_density $beside_density
puts [format "floorplan: open core beside the partitions %.2f um wide each side, density %s%%" [expr {$west_end - $margin_x}] $beside_density]

# Keep the rows in front of each dense pin row free of cells
# The partitions' north edges and the memories' pin edges carry their
# signal pins one or two tracks apart: partition 2's status outputs are
# 130 Metal2 pins in 130 um. With cells placed against the edge, each pin
# competes with the cells' own pin access for the first Metal2 and Metal3
# tracks. On top-c12-route 302 of the router's 491 violations lay in the
# intake band right over partition 2's status pins (x 2,629 to 2,761 um),
# and 32 at the quality table's north-east corner; on trial top-c12d
# (layer figures fitted to the extraction) 465 of 910 lay over those
# pins and about 370 along the quality table's pin edge. A strip of three
# rows in front of each dense run of pins, found from the placed pins,
# leaves them room to reach the horizontal layers. The memories' pin
# edges, about 2.2 um a pin on the banks and 1.8 um on the table, stay
# open to their port logic.
set pin_rows 3
set pin_run_gap 20.0
set pin_run_count 16
set pin_run_pitch 1.5

# Thin out the cells beyond each partition's status pins
# The status run (138 pins) carries eight 16-bit counters in counter
# order, and the head counter select takes one bit of each of the eight
# in each of its 16 selections, so every selection draws its cells to the
# middle of the run. On run top-c13-route, with the strip above, 314 of
# the router's 649 violations lay in 50 by 20 um over partition 2's
# status run (x 2,680 to 2,730 um, y 1,073 to 1,094 um), among 37 AOI22
# and 10 NAND4 gates of that select, 25 hold delay cells and 31 antenna
# diodes. The 8 rows beyond the strip of every run of at least 100 pins
# take cells to 30% of their area in global placement.
set wide_run_count 100
set thin_depth [expr {8 * $row_height}]
set thin_density 30
proc rdr_pin_runs {inst gap least} {
  # Find the edge of each connected signal pin of a placed block
  set box [$inst getBBox]
  set edges {}
  foreach iterm [$inst getITerms] {
    set net [$iterm getNet]
    if {$net eq "NULL" || [$net getSigType] ne "SIGNAL"} {
      continue
    }
    set pin [$iterm getBBox]
    if {[$pin yMin] - [$box yMin] < 1000} {
      dict lappend edges south [rdr_um [expr {([$pin xMin] + [$pin xMax]) / 2}]]
    } elseif {[$box yMax] - [$pin yMax] < 1000} {
      dict lappend edges north [rdr_um [expr {([$pin xMin] + [$pin xMax]) / 2}]]
    }
  }
  # Group each edge's pins into runs split by wider gaps
  set runs {}
  dict for {edge positions} $edges {
    set positions [lsort -real $positions]
    set first [lindex $positions 0]
    set last $first
    set count 0
    foreach position $positions {
      if {$position - $last > $gap} {
        if {$count >= $least} {
          lappend runs [list $edge $first $last $count]
        }
        set first $position
        set count 0
      }
      set last $position
      incr count
    }
    if {$count >= $least} {
      lappend runs [list $edge $first $last $count]
    }
  }
  return $runs
}
set strip [expr {$pin_rows * $row_height}]
set strips 0
foreach inst [concat $heads $banks [list $table]] {
  set box [$inst getBBox]
  foreach run [rdr_pin_runs $inst $pin_run_gap $pin_run_count] {
    lassign $run edge first last count
    if {($last - $first) / ($count - 1) > $pin_run_pitch} {
      continue
    }
    set west [expr {$first - 2.0}]
    set east [expr {$last + 2.0}]
    if {$edge eq "north"} {
      set south [rdr_um [$box yMax]]
      set north [expr {$south + $strip}]
    } else {
      set north [rdr_um [$box yMin]]
      set south [expr {$north - $strip}]
    }
    create_blockage -region [list $west $south $east $north]
    incr strips
    puts [format "floorplan: %s %s pins %d from %.2f to %.2f um, kept free to %.2f um" [$inst getName] $edge $count $west $east [expr {$edge eq "north" ? $north : $south}]]
    # Thin out the cells beyond the longest runs
    if {$count >= $wide_run_count} {
      if {$edge eq "north"} {
        set thin_south $north
        set thin_north [expr {$north + $thin_depth}]
      } else {
        set thin_north $south
        set thin_south [expr {$south - $thin_depth}]
      }
      create_blockage -region [list $west $thin_south $east $thin_north] -max_density $thin_density
      puts [format "floorplan: %s %s pins %d, cells at most %d%% from %.2f to %.2f um" [$inst getName] $edge $count $thin_density $thin_south $thin_north]
    }
  }
}
puts "floorplan: $strips pin rows kept free of cells"

# Keep cells off the memories' sides
# The memories' pin edges do not end on a row boundary (the banks' north
# edges stand 1.44 um into a row), and their first pins lie within 2 um
# of their corners. With cells placed against a memory's side, the wires
# that come up a gap between memories meet the memory's first pins at its
# corner: on top-c13e-eco 126 of the routing check's 190 violations lay
# within 15 um of bank 2's north-west corner and 25 at the quality
# table's north-east corner. Each memory's sides are closed to cells for
# 5 um, from its far edge to one row past its pin edge.
set side_width 5.0
set sides 0
foreach inst [concat $banks [list $table]] {
  set box [$inst getBBox]
  set south [rdr_um [$box yMin]]
  set north [rdr_um [$box yMax]]
  if {[$inst getOrient] eq "MX"} {
    set north [expr {$north + $row_height}]
  } else {
    set south [expr {$south - $row_height}]
  }
  set west [rdr_um [$box xMin]]
  set east [rdr_um [$box xMax]]
  create_blockage -region [list [expr {$west - $side_width}] $south $west $north]
  create_blockage -region [list $east $south [expr {$east + $side_width}] $north]
  incr sides 2
}
puts "floorplan: $sides memory sides closed to cells for $side_width um"


rdr_report_utilization "floorplan, all"

# Place the read channel pins on the south edge under the channel east of
# each partition
# The input buffers sit at the channel's open south end, right above the
# pins, and only their outputs run west under the partition to its pins.
# The last partition's pins go under the open core east of it.
foreach inst $heads x $head_x channel {0 1 2 3} {
  set east [expr {$x + $head_width}]
  rdr_pin_span "clk_rd$channel rst_rd${channel}_n rd${channel}_*" bottom [expr {$east + 5.0}] [expr {$east + $head_channel - 5.0}]
}

# Place the frame port and the write path input on the west edge, and the
# write path output on the east edge
rdr_pin_span {fr_*} left [expr {$row_channel}] [expr {$row_bank1}]
rdr_pin_span {wp_in*} left [expr {$row_bank1}] [expr {$core_top}]
rdr_pin_span {wp_out*} right [expr {$row_bank1}] [expr {$core_top}]

# Place the clock, AHB and test pins on the north edge, over the gap of
# bank row 1 at the centre
# clk_core enters at the centre of the north edge, over the dividers. The
# AHB pins stood from 10 to 300 um east of the centre, over the west end of
# bank 6, and their wires ran east and west over that bank on Metal5, the
# only horizontal layer over a memory, to reach the bridge in the gap: on
# run top-c13-grt the global route overflowed most there (133 tracks in
# the 100 um tile at x 2,200 um, y 1,800 um). The AHB pins now take the
# gap east of the clock pins and the test pins the gap west of them.
set middle [expr {$die_width / 2}]
set gap_west 0
set gap_east $die_width
foreach inst [lrange $banks 4 7] {
  set box [$inst getBBox]
  if {[rdr_um [$box xMax]] <= $middle} {
    set gap_west [expr {max($gap_west, [rdr_um [$box xMax]])}]
  } elseif {[rdr_um [$box xMin]] >= $middle} {
    set gap_east [expr {min($gap_east, [rdr_um [$box xMin]])}]
  }
}
puts [format "floorplan: north pins over the bank row 1 gap from %.2f to %.2f um" $gap_west $gap_east]
rdr_pin_span {clk_core rst_core_n} top [expr {$middle - 6}] [expr {$middle + 6}]
rdr_pin_span {hclk hresetn hsel haddr* htrans* hwrite hsize* hwdata* hready hrdata* hreadyout hresp irq} top [expr {$middle + 8}] [expr {$gap_east - 1}]
rdr_pin_span {scan_clk test_mode scan_en scan_in* scan_out*} top [expr {$gap_west + 1}] [expr {$middle - 8}]
place_pins -hor_layers Metal3 -ver_layers Metal4 -min_distance 0.84
