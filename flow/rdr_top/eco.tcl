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
source $::env(PLATFORM_DIR)/setRC.tcl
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

# Note the pins of every net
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
  # On top-c5-route, 25 of 255 diodes found no free site within the
  # repair's own legalizer reach of 500 sites and 100 rows (DPL-0036), by
  # nets that enter a partition, and the stage stopped (run top-c5-eco).
  if {[catch {repair_antennas sg13g2_antennanp -iterations 1 -ratio_margin $antenna_margin -allow_congestion} message]} {
    puts "eco: antenna repair stopped: $message"
    detailed_placement -max_displacement {1000 600}
  }
}
report_step "antenna repair"

# Note every cell's master before the timing repairs
set start_master {}
foreach inst [$block getInsts] {
  dict set start_master [$inst getName] [[$inst getMaster] getName]
}

# Let the repairs estimate the wires of the nets that they change
# Without an estimate they take no wire there (EST-0027). The extracted
# wires are read again over the estimate, so the other nets keep their
# routed parasitics.
estimate_parasitics -placement
read_corner_parasitics $::env(RDR_SPEF)

# Repair slew, capacitance and fanout, then setup and hold
# A buffer removal stopped the incremental session once (GRT-0013), so
# setup repair keeps every buffer.
global_route -start_incremental
repair_design
report_step "repair_design"
repair_timing -setup -skip_buffer_removal -setup_margin $::env(SETUP_SLACK_MARGIN)
report_step "repair_timing -setup"
repair_timing -hold -hold_margin $::env(HOLD_SLACK_MARGIN)
report_step "repair_timing -hold"

# Legalise only the new and resized cells
# A repair buffer on a net that crosses a partition can lie farther from a
# free row than the legalizer's default reach, as at global route.
set locked {}
set free 0
foreach inst [$block getInsts] {
  if {[$inst getPlacementStatus] ne "PLACED"} {
    continue
  }
  set name [$inst getName]
  if {![dict exists $start_master $name] || [dict get $start_master $name] ne [[$inst getMaster] getName]} {
    incr free
    continue
  }
  $inst setPlacementStatus LOCKED
  lappend locked $inst
}
puts "eco: $free new or resized cells free to move, [llength $locked] locked"
detailed_placement -max_displacement {1000 600}
foreach inst $locked {
  $inst setPlacementStatus PLACED
}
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

# Guide detoured nets through their own pin box
# The incremental route counts the kept wires as obstructions and finds no
# free capacity in the intake band, where the flow's route already
# overflowed. It then leads nets out to the die edge and back: on this
# database 124 changed nets got guide boxes over 200 um wider than their
# pins, _063958_ 10 mm of guides for pins 321 um apart, and after detailed
# routing such nets carried up to 1.8 pF. Each of them gets its pin box,
# plus two routing tiles, on every signal layer, and Metal1 round each
# pin, so that the detailed router takes a direct path among the kept
# wires. After routing, 2 nets carried over 0.5 pF against 64 without
# these guides, and the router left 1,643 violations against 1,110.
set tech [ord::get_db_tech]
set dbu [$block getDbUnitsPerMicron]
set detour_limit [expr {200 * $dbu}]
set grid_x [[$block getGCellGrid] getGridX]
set tile [expr {[lindex $grid_x 2] - [lindex $grid_x 1]}]
set margin [expr {2 * $tile}]
set die [$block getDieArea]
set signal_layers {}
foreach layer [$tech getLayers] {
  set level [$layer getRoutingLevel]
  if {$level >= [[$tech findLayer $::env(MIN_ROUTING_LAYER)] getRoutingLevel] \
      && $level <= [[$tech findLayer $::env(MAX_ROUTING_LAYER)] getRoutingLevel]} {
    lappend signal_layers $layer
  }
}
set pin_layer [$tech findRoutingLayer 1]
set guided 0
foreach net $unrouted {
  if {[$net getSigType] ne "SIGNAL" || [llength [$net getGuides]] == 0} {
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
puts "eco: $guided detoured nets guided through their pin box"

# Route the changed nets among the kept wires
# With wires present, the router's first three iterations route only the
# nets without wires and leave the others in place. Later iterations rip
# up any net at a violation, kept ones too. On run top-c3-route, with 1,130
# changed and 738 new nets and 124 of them on pin box guides, the
# violations went from 33,257 after the first iteration to 1,643 after the
# eighth (1,498 in the flow's route), in 37 minutes on 5 threads.
detailed_route -droute_end_iter 7 -verbose 1 \
  -output_drc $::env(REPORTS_DIR)/eco_drc.rpt -output_maze $::env(RESULTS_DIR)/eco_maze.log
report_step "detailed route"

# Count the antenna violations on the new wires
puts "eco: [check_antennas] nets break the antenna rules after routing"

# Fill the rows again and join the supplies
filler_placement $::env(FILL_CELLS)
global_connect
check_placement
write_db $::env(RDR_RESULT)

# Time the repaired layout
# The database is written first, since the extraction drops the router's
# patches.
source $::env(RDR_BLOCK_DIR)/eco_parasitics.tcl
write_corner_parasitics $::env(OBJECTS_DIR)/eco_end.spef
read_corner_parasitics $::env(OBJECTS_DIR)/eco_end.spef
report_step "repaired layout"
