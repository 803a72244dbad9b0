# Top repair on the routed database

# Read the routed database at the slow and fast corners
define_corners slow fast
foreach view $::env(SLOW_LIB_FILES) {
  read_liberty -corner slow $view
}
foreach view $::env(FAST_LIB_FILES) {
  read_liberty -corner fast $view
}
read_db $::env(RDR_ODB)
# Estimate new wires with the top's own layer figures, as before routing
source $::env(LAYER_PARASITICS_FILE)
set block [ord::get_db_block]
set ::step_start [clock seconds]

# Read the parasitics extracted before the session
proc read_corner_parasitics {spef} {
  read_spef -corner slow $spef.slow
  read_spef -corner fast $spef.fast
}
read_corner_parasitics $::env(RDR_SPEF)

# Count port budgets from the built tree
set ::clock_tree_built 1
read_sdc $::env(RDR_SDC)

# Count the pins that miss one electrical limit
# The timer's own fanout count crashed on this database, so every limit is
# counted from the violator report.
proc count_violators {check} {
  sta::redirect_string_begin
  report_check_types $check -violators
  return [regexp -all {\(VIOLATED\)} [sta::redirect_string_end]]
}

# Report slack, electrical misses and run time of a step
proc report_step {step} {
  set slacks {}
  foreach corner {slow fast} {
    set scene [sta::find_scene $corner]
    lappend slacks [sta::time_sta_ui [sta::worst_slack_scene $scene max]]
    lappend slacks [sta::time_sta_ui [sta::worst_slack_scene $scene min]]
  }
  lassign $slacks setup_slow hold_slow setup_fast hold_fast
  puts [format "eco: %s: setup %.3f slow %.3f fast, hold %.3f slow %.3f fast, slew %d, cap %d, fanout %d, %d s" \
    $step $setup_slow $setup_fast $hold_slow $hold_fast \
    [count_violators -max_slew] [count_violators -max_capacitance] [count_violators -max_fanout] \
    [expr {[clock seconds] - $::step_start}]]
  set ::step_start [clock seconds]
}

report_step "routed database"

# Note the pins of every net, and every cell's master and place
proc pin_list {net} {
  set pins {}
  foreach iterm [$net getITerms] {
    set inst [$iterm getInst]
    lappend pins [list [$iterm getName] [[$inst getMaster] getName] [$inst getLocation] [$inst getOrient]]
  }
  foreach bterm [$net getBTerms] {
    lappend pins [$bterm getName]
  }
  return [lsort $pins]
}
set start_pins {}
foreach net [$block getNets] {
  dict set start_pins [$net getName] [pin_list $net]
}
set start_cells {}
foreach inst [$block getInsts] {
  dict set start_cells [$inst getName] [list [[$inst getMaster] getName] {*}[$inst getLocation]]
}

# Keep the flow's global routes of every signal net
# A net that loses its wires is routed again inside the guides that the
# flow's detailed router filled, where its own wires leave room, and not
# on a fresh global route among the kept wires. On top-c8-route the fresh
# routes of 298 nets with new diodes, some over 1 mm long, carried 489 of
# the 796 violations that the router left.
set flow_guides {}
foreach net [$block getNets] {
  if {[$net getSigType] ni {SIGNAL CLOCK}} {
    continue
  }
  set guides {}
  foreach guide [$net getGuides] {
    set box [$guide getBox]
    set via [$guide getViaLayer]
    lappend guides [list [[$guide getLayer] getName] [expr {$via eq "NULL" ? "" : [$via getName]}] \
      [$box xMin] [$box yMin] [$box xMax] [$box yMax]]
  }
  if {[llength $guides] > 0} {
    dict set flow_guides [$net getName] $guides
  }
}

# Set the top's routing layers and reserve for the repairs' global routes
source $::env(FASTROUTE_TCL)

# Take out the filler, so that diodes and buffers find free sites
remove_fillers

# Repair antennas on the routed wires
# The 732 diodes on 410 nets of run top-c3-route left 50 nets breaking the
# rules once their nets were routed again.
set antenna_margin 10
set violations [check_antennas]
puts "eco: $violations nets break the antenna rules"
if {$violations > 0} {
  # Legalize the diodes with a farther reach if the repair's own pass fails
  # On top-c5-route and top-c8-route up to 25 diodes found no free site
  # within the repair's own legalizer reach (DPL-0036), by nets that enter
  # a partition, and the stage stopped. On top-c9e-route one diode found
  # no site within 1,000 by 600 um either, so the reach is the one the
  # flow's stages use after their repairs (legalizer_reach.tcl).
  if {[catch {repair_antennas sg13g2_antennanp -iterations 1 -ratio_margin $antenna_margin -allow_congestion} message]} {
    puts "eco: antenna repair stopped: $message"
    detailed_placement -max_displacement {2000 1100}
  }
}

# Remove the diodes that ended far from every gate of their net
# Such a diode protects nothing on the lower layers, and its net would be
# routed again over hundreds of microns: on top-c8-route ANTENNA_366 lay
# 852 um from its gate, and its net alone left 67 router violations.
set diode_reach [expr {25 * [$block getDbUnitsPerMicron]}]
set diodes 0
set removed 0
foreach inst [$block getInsts] {
  if {[dict exists $start_cells [$inst getName]] || [[$inst getMaster] getType] ne "CORE_ANTENNACELL"} {
    continue
  }
  incr diodes
  set diode_box [$inst getBBox]
  set net [[$inst findITerm A] getNet]
  set nearest {}
  foreach iterm [$net getITerms] {
    set gate [$iterm getInst]
    if {![$iterm isInputSignal] || [[$gate getMaster] getType] eq "CORE_ANTENNACELL"} {
      continue
    }
    set pin [$iterm getBBox]
    lappend nearest [expr {abs(([$pin xMin] + [$pin xMax]) / 2 - ([$diode_box xMin] + [$diode_box xMax]) / 2) \
      + abs(([$pin yMin] + [$pin yMax]) / 2 - ([$diode_box yMin] + [$diode_box yMax]) / 2)}]
  }
  if {[llength $nearest] > 0 && [tcl::mathfunc::min {*}$nearest] <= $diode_reach} {
    continue
  }
  [$inst findITerm A] disconnect
  odb::dbInst_destroy $inst
  incr removed
}
puts "eco: $diodes diodes placed, $removed of them removed as over 25 um from every gate of their net"
report_step "antenna repair"

# Let the repairs estimate the wires of the nets that they change
# Without an estimate they take no wire there (EST-0027). The extracted
# wires are read again over the estimate, so the other nets keep their
# routed parasitics.
estimate_parasitics -placement
read_corner_parasitics $::env(RDR_SPEF)

# Repair slew and capacitance on the extracted wires
# The design repair finds these misses on the extracted wires but plans
# its buffers on a Steiner estimate of each net, which is short where the
# router led the net round congestion: on top-c8-route it inserted one
# buffer for 48 slew and 17 capacitance violations. It also resized three
# hold delay cells into buffers, which took fast hold from -0.199 to
# -0.775 ns. Each miss is therefore repaired here from the pins that miss.
global_route -start_incremental

# Return the timer's pin and its name for a pin of the database
proc timer_pin {iterm} {
  return [sta::find_pin "[[$iterm getInst] getName]/[[$iterm getMTerm] getName]"]
}
proc timer_name {iterm} {
  return [get_full_name [timer_pin $iterm]]
}

# Collect the nets with a pin over a slew or capacitance limit
proc electrical_misses {} {
  set misses {}
  foreach check {-max_slew -max_capacitance} {
    sta::redirect_string_begin
    report_check_types $check -violators
    set report [sta::redirect_string_end]
    foreach line [split $report \n] {
      if {![regexp {^\s*(\S+)\s+\S+\s+\S+\s+\S+\s+\(VIOLATED\)} $line -> name]} {
        continue
      }
      set net [sta::sta_to_db_net [get_nets -of_objects [get_pins $name]]]
      dict set misses $net $name 1
    }
  }
  return $misses
}

# Return the masters of a cell's family that drive more, weakest first
proc stronger_masters {master} {
  if {![regexp {^(.*)_([0-9]+)$} [$master getName] -> stem drive]} {
    return {}
  }
  set sizes {}
  foreach cell [get_lib_cells -quiet */${stem}_*] {
    set name [get_name $cell]
    if {[regexp "^${stem}_(\[0-9\]+)\$" $name -> size] && $size > $drive} {
      lappend sizes [list $size $name]
    }
  }
  return [lmap item [lsort -integer -index 0 -unique $sizes] {lindex $item 1}]
}

# Repair each net by the pins that miss
# A driver that misses its own limit is the cause of its net's misses: a
# cell with a stronger size takes it, up to four times its drive, and any
# other driver gets a buffer right behind it that takes every load. Delay
# cells are never resized, since each size is a different delay, and a
# hold delay cell cannot drive more than 300 fF in any size. A net whose
# driver meets its limits misses at loads far along its wire, and a buffer
# halfway to those loads takes them and the cells within 50 um of them,
# so that a diode stays with its gate. Both nets of a buffer keep the
# flow's guides of the net that they split.
set dbu [$block getDbUnitsPerMicron]
set repair_buffer sg13g2_buf_4
set neighbour_reach [expr {50 * $dbu}]
set resized 0
set driven 0
set split 0
set skipped 0
set resizes {}
dict for {net pins} [electrical_misses] {
  set driver {}
  set loads {}
  foreach iterm [$net getITerms] {
    if {[$iterm isOutputSignal]} {
      set driver $iterm
    } else {
      lappend loads $iterm
    }
  }
  if {$driver eq "" || [sta::is_clock [timer_pin $driver]]} {
    puts "eco: [$net getName] left to the clock tree or a port: [dict keys $pins]"
    incr skipped
    continue
  }
  set inst [$driver getInst]
  set master [$inst getMaster]
  set name [$net getName]

  # Resize or buffer a driver that misses its own limit
  if {[dict exists $pins [timer_name $driver]]} {
    set sizes [expr {[string match *dlygate* [$master getName]] ? {} : [stronger_masters $master]}]
    if {[llength $sizes] > 0 && [$master getType] eq "CORE"} {
      regexp {_([0-9]+)$} [$master getName] -> drive
      set choice [lindex $sizes 0]
      foreach size $sizes {
        regexp {_([0-9]+)$} $size -> strength
        if {$strength <= 4 * $drive} {
          set choice $size
        }
      }
      puts "eco: $name: [$inst getName] [$master getName] resized to $choice"
      lappend resizes [list $inst $choice]
      incr resized
      continue
    }
    lassign [$driver getAvgXY] found x y
    set location [list [expr {double($x) / $dbu}] [expr {double($y) / $dbu}]]
    insert_buffer -buffer_cell $repair_buffer -load_pins [lmap iterm $loads {timer_pin $iterm}] \
      -location $location -buffer_name "eco_drive_$driven"
    set load_net [[lindex $loads 0] getNet]
    if {[dict exists $flow_guides $name]} {
      dict set flow_guides [$load_net getName] [dict get $flow_guides $name]
      dict unset flow_guides $name
    }
    puts "eco: $name: buffer behind [$inst getName] [$master getName] for [llength $loads] loads on [$load_net getName]"
    incr driven
    continue
  }

  # Split a long wire halfway to its far loads
  set far {}
  foreach iterm $loads {
    if {[dict exists $pins [timer_name $iterm]]} {
      lappend far $iterm
    }
  }
  set moved $far
  foreach iterm $loads {
    if {$iterm in $moved} {
      continue
    }
    lassign [$iterm getAvgXY] found x y
    foreach other $far {
      lassign [$other getAvgXY] found far_x far_y
      if {abs($x - $far_x) + abs($y - $far_y) <= $neighbour_reach} {
        lappend moved $iterm
        break
      }
    }
  }
  set sum_x 0
  set sum_y 0
  foreach iterm $moved {
    lassign [$iterm getAvgXY] found x y
    set sum_x [expr {$sum_x + $x}]
    set sum_y [expr {$sum_y + $y}]
  }
  lassign [$driver getAvgXY] found driver_x driver_y
  set x [expr {($driver_x + $sum_x / [llength $moved]) / 2.0 / $dbu}]
  set y [expr {($driver_y + $sum_y / [llength $moved]) / 2.0 / $dbu}]
  insert_buffer -buffer_cell $repair_buffer -load_pins [lmap iterm $moved {timer_pin $iterm}] \
    -location [list $x $y] -buffer_name "eco_split_$split"
  set load_net [[lindex $moved 0] getNet]
  if {[dict exists $flow_guides $name]} {
    dict set flow_guides [$load_net getName] [dict get $flow_guides $name]
  }
  puts [format "eco: %s: buffer at %.1f %.1f for %d of %d loads on %s" $name $x $y [llength $moved] [llength $loads] [$load_net getName]]
  incr split
}
# Resize the drivers after every buffer is in
# A buffer inserted after a master was swapped in the database stopped the
# stage with "[ERROR EST-0104] inconsistent parasitics state" on trial
# top-c13e (a split after a resize); on top-c13c, whose resizes all came
# after its buffers, the same steps ran through.
foreach resize $resizes {
  lassign $resize inst choice
  $inst swapMaster [[ord::get_db] findMaster $choice]
}
puts "eco: $resized drivers resized, $driven buffers behind drivers, $split buffers halfway to far loads, $skipped nets left"
report_step "electrical repair"

# Repair hold against the extracted wires
# The kept nets carry their extracted parasitics here, so the repair takes
# the partition's ECO margin and not the flow's, which covers the estimate
# of unrouted nets: 2,020 endpoints at the fast corner lay within the
# flow's 0.10 ns on top-c8-route, 734 within 0.05 ns. Setup is left to the
# flow. On top-c8-route its repair here gained 0.34 ns of 3.7, but resized
# 230 cells in place over their neighbours and changed 550 routed nets.
set hold_margin 0.03
repair_timing -hold -hold_margin $hold_margin
report_step "repair_timing -hold"

# Legalize only the new and resized cells
# Every other cell is locked whatever its status, so no routed cell moves.
# The legalizer's own reach is tried first, and a farther one when a
# buffer on a net that crosses a partition finds no free site near.
set free {}
set status {}
foreach inst [$block getInsts] {
  set name [$inst getName]
  set master [[$inst getMaster] getName]
  if {![dict exists $start_cells $name] || [lindex [dict get $start_cells $name] 0] ne $master} {
    lappend free [list $inst {*}[$inst getLocation]]
    $inst setPlacementStatus PLACED
    continue
  }
  lappend status [list $inst [$inst getPlacementStatus]]
  $inst setPlacementStatus LOCKED
}
puts "eco: [llength $free] new or resized cells free to move, [llength $status] locked"
if {[catch {detailed_placement} message]} {
  puts "eco: legalization at the default reach stopped: $message"
  detailed_placement -max_displacement {2000 1100}
}
foreach item $status {
  lassign $item inst placement
  $inst setPlacementStatus $placement
}

# Count the moves
set far 0
set largest 0
foreach item $free {
  lassign $item inst x y
  lassign [$inst getLocation] new_x new_y
  set distance [expr {(abs($new_x - $x) + abs($new_y - $y)) / double([$block getDbUnitsPerMicron])}]
  if {$distance > 10} {
    incr far
  }
  set largest [expr {max($largest, $distance)}]
}
set moved 0
foreach inst [$block getInsts] {
  set name [$inst getName]
  if {[dict exists $start_cells $name] && [lrange [dict get $start_cells $name] 1 2] ne [$inst getLocation]} {
    incr moved
  }
}
puts [format "eco: %d cells of the routed layout moved; %d new or resized cells placed over 10 um from where the repair put them, largest %.1f um" \
  $moved $far $largest]
report_step "legalisation"

# Remove the wires of the nets whose pins changed
set changed 0
set new 0
set unrouted {}
foreach net [$block getNets] {
  if {[$net getSigType] ni {SIGNAL CLOCK}} {
    continue
  }
  set wire [$net getWire]
  if {$wire eq "NULL"} {
    incr new
    lappend unrouted $net
    continue
  }
  set name [$net getName]
  if {![dict exists $start_pins $name] || [dict get $start_pins $name] ne [pin_list $net]} {
    odb::dbWire_destroy $wire
    incr changed
    lappend unrouted $net
  }
}
puts "eco: $changed nets with changed pins lose their wires, $new nets have none"

# Route the changed nets globally
# Every other net keeps its wires and its guides from the flow. The top's
# global route keeps some overflow, so the incremental route may end with
# overflow too.
global_route -end_incremental -allow_congestion
report_step "global route"

# Return the bounding box of a list of rectangles
proc bounding_box {boxes} {
  set x_min {}
  set y_min {}
  set x_max {}
  set y_max {}
  foreach box $boxes {
    lappend x_min [$box xMin]
    lappend y_min [$box yMin]
    lappend x_max [$box xMax]
    lappend y_max [$box yMax]
  }
  return [list [tcl::mathfunc::min {*}$x_min] [tcl::mathfunc::min {*}$y_min] \
    [tcl::mathfunc::max {*}$x_max] [tcl::mathfunc::max {*}$y_max]]
}

# Snap a rectangle outward to the global routing grid and clip it to the die
proc grid_box {x_min y_min x_max y_max tile die} {
  set box [odb::Rect]
  $box init \
    [expr {max($tile * ($x_min / $tile), [$die xMin])}] \
    [expr {max($tile * ($y_min / $tile), [$die yMin])}] \
    [expr {min($tile * (($x_max + $tile - 1) / $tile), [$die xMax])}] \
    [expr {min($tile * (($y_max + $tile - 1) / $tile), [$die yMax])}]
  return $box
}

set tech [ord::get_db_tech]
set grid_x [[$block getGCellGrid] getGridX]
set tile [expr {[lindex $grid_x 2] - [lindex $grid_x 1]}]
set die [$block getDieArea]
set pin_layer [$tech findRoutingLayer 1]

# Give each changed net its flow guides back
# A pin that the flow's guides do not reach, such as a diode or a hold
# buffer's input, is joined to the nearest guide by a box on every layer
# from Metal1 up to that guide's layer.
set restored 0
set joined 0
foreach net $unrouted {
  set name [$net getName]
  if {![dict exists $flow_guides $name]} {
    continue
  }
  foreach guide [$net getGuides] {
    odb::dbGuide_destroy $guide
  }
  set boxes {}
  foreach guide [dict get $flow_guides $name] {
    lassign $guide layer_name via_name x0 y0 x1 y1
    set box [odb::Rect]
    $box init $x0 $y0 $x1 $y1
    set layer [$tech findLayer $layer_name]
    set via [expr {$via_name eq "" ? "NULL" : [$tech findLayer $via_name]}]
    odb::dbGuide_create $net $layer $via $box 0
    lappend boxes [list [$layer getRoutingLevel] $x0 $y0 $x1 $y1]
  }
  set pin_boxes {}
  foreach iterm [$net getITerms] {
    lappend pin_boxes [$iterm getBBox]
  }
  foreach bterm [$net getBTerms] {
    lappend pin_boxes [$bterm getBBox]
  }
  foreach pin $pin_boxes {
    set x [expr {([$pin xMin] + [$pin xMax]) / 2}]
    set y [expr {([$pin yMin] + [$pin yMax]) / 2}]
    set best {}
    foreach box $boxes {
      lassign $box level x0 y0 x1 y1
      set distance [expr {max($x0 - $x, 0, $x - $x1) + max($y0 - $y, 0, $y - $y1)}]
      if {$best eq "" || $distance < [lindex $best 0]} {
        set best [list $distance $level [expr {min(max($x, $x0), $x1)}] [expr {min(max($y, $y0), $y1)}]]
      }
    }
    lassign $best distance level near_x near_y
    if {$distance == 0} {
      continue
    }
    set area [grid_box [expr {min($x, $near_x)}] [expr {min($y, $near_y)}] [expr {max($x, $near_x)}] [expr {max($y, $near_y)}] $tile $die]
    for {set routing 1} {$routing <= max($level, 3)} {incr routing} {
      set layer [$tech findRoutingLayer $routing]
      odb::dbGuide_create $net $layer $layer $area 0
    }
    incr joined
  }
  incr restored
}
puts "eco: $restored changed nets routed in their flow guides, $joined pins joined to them"

# Guide detoured new nets through their own pin box
# The incremental route counts the kept wires as obstructions and finds no
# free capacity in the intake band, where the flow's route already
# overflowed. It then leads nets out to the die edge and back: on
# top-c3-route 124 changed nets got guide boxes over 200 um wider than
# their pins, _063958_ 10 mm of guides for pins 321 um apart, and after
# detailed routing such nets carried up to 1.8 pF. Each of them gets its
# pin box, plus two routing tiles, on every signal layer, and Metal1 round
# each pin, so that the detailed router takes a direct path among the kept
# wires.
set detour_limit [expr {200 * $dbu}]
set margin [expr {2 * $tile}]
set signal_layers {}
foreach layer [$tech getLayers] {
  set level [$layer getRoutingLevel]
  if {$level >= [[$tech findLayer $::env(MIN_ROUTING_LAYER)] getRoutingLevel] \
      && $level <= [[$tech findLayer $::env(MAX_ROUTING_LAYER)] getRoutingLevel]} {
    lappend signal_layers $layer
  }
}
set guided 0
foreach net $unrouted {
  if {[$net getSigType] ne "SIGNAL" || [dict exists $flow_guides [$net getName]] || [llength [$net getGuides]] == 0} {
    continue
  }
  set pin_boxes {}
  foreach iterm [$net getITerms] {
    lappend pin_boxes [$iterm getBBox]
  }
  foreach bterm [$net getBTerms] {
    lappend pin_boxes [$bterm getBBox]
  }
  set guide_boxes {}
  foreach guide [$net getGuides] {
    lappend guide_boxes [$guide getBox]
  }
  lassign [bounding_box $pin_boxes] x0 y0 x1 y1
  lassign [bounding_box $guide_boxes] gx0 gy0 gx1 gy1
  if {($gx1 - $gx0 + $gy1 - $gy0) - ($x1 - $x0 + $y1 - $y0) <= $detour_limit} {
    continue
  }
  foreach guide [$net getGuides] {
    odb::dbGuide_destroy $guide
  }
  set area [grid_box [expr {$x0 - $margin}] [expr {$y0 - $margin}] [expr {$x1 + $margin}] [expr {$y1 + $margin}] $tile $die]
  foreach layer $signal_layers {
    odb::dbGuide_create $net $layer $layer $area 0
  }
  foreach box $pin_boxes {
    set access [grid_box [expr {[$box xMin] - $tile}] [expr {[$box yMin] - $tile}] [expr {[$box xMax] + $tile}] [expr {[$box yMax] + $tile}] $tile $die]
    odb::dbGuide_create $net $pin_layer $pin_layer $access 0
  }
  incr guided
}
puts "eco: $guided detoured new nets guided through their pin box"

# Route the changed nets among the kept wires
# With wires present, the router's first three iterations route only the
# nets without wires and leave the others in place. Later iterations rip
# up any net at a violation, kept ones too; on top-c8-route four more
# iterations than the flow's route took the violations from 145 to 81 in
# 16 minutes on 4 threads. The stage ends after iteration 8:
# on top-c10-route iterations 0 to 8 took the violations from 5,312 to
# 17 in about an hour on 6 threads, and iteration 9 had run over 40
# minutes when it was stopped (run top-c10-eco).
detailed_route -droute_end_iter 8 -verbose 1 \
  -output_drc $::env(REPORTS_DIR)/eco_drc.rpt -output_maze $::env(RESULTS_DIR)/eco_maze.log
report_step "detailed route"

# Count the antenna violations on the new wires
puts "eco: [check_antennas] nets break the antenna rules after routing"

# Fill the rows again and join the supplies
# A database that fails the placement check is kept apart from the
# stage's result, for its own inspection.
filler_placement $::env(FILL_CELLS)
global_connect
if {[catch {check_placement} message]} {
  write_db $::env(OBJECTS_DIR)/eco_unplaced.odb
  error "eco: placement check failed: $message"
}
write_db $::env(RDR_RESULT)

# Time the repaired layout
# The database is written first, since the extraction drops the router's
# patches.
source $::env(RDR_BLOCK_DIR)/eco_parasitics.tcl
write_corner_parasitics $::env(OBJECTS_DIR)/eco_end.spef
read_corner_parasitics $::env(OBJECTS_DIR)/eco_end.spef
report_step "repaired layout"
