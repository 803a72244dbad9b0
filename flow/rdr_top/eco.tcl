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

# Extract the routed wires for both corners
define_process_corner -ext_model_index 0 X
proc extract_routed {spef} {
  extract_parasitics -ext_model_file $::env(PLATFORM_DIR)/rcx_patterns.rules
  write_spef $spef
  read_spef -corner slow $spef
  read_spef -corner fast $spef
}
extract_routed $::env(OBJECTS_DIR)/eco_start.spef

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

# Set the top's routing layers and reserve for the repairs' global routes
source $::env(FASTROUTE_TCL)

# Take out the filler, so that diodes and buffers find free sites
remove_fillers

# Repair antennas on the routed wires first
# With some nets routed and others only guided, repair_antennas turns the
# guides into wires and leaves them in the database, where the detailed
# router would keep them, so it runs while every net is still routed. In a
# trial on the route of run top-c2-route4 it put 711 diodes on 424 nets in
# 31 s. The diodes raised the fanout misses from 5 to 52, which the
# design repair below then buffers.
set antenna_margin 10
set violations [check_antennas]
puts "eco: $violations nets break the antenna rules"
if {$violations > 0} {
  repair_antennas sg13g2_antennanp -iterations 1 -ratio_margin $antenna_margin -allow_congestion
}
report_step "antenna repair"

# Note every cell's master before the timing repairs
set start_master {}
foreach inst [$block getInsts] {
  dict set start_master [$inst getName] [[$inst getMaster] getName]
}

# Let the repairs estimate the wires of the nets that they change
# Without an estimate they take no wire there (EST-0027): in a trial on the
# route of run top-c2-route4 setup repair then stopped at -4.25 ns and hold
# repair used 2,425 buffers. The extracted wires are read again over the
# estimate, so the other nets keep their routed parasitics.
estimate_parasitics -placement
read_spef -corner slow $::env(OBJECTS_DIR)/eco_start.spef
read_spef -corner fast $::env(OBJECTS_DIR)/eco_start.spef

# Repair slew, capacitance and fanout, then setup and hold
# The nets that the repairs change are routed globally again at the end of
# the incremental session. A buffer removal there stopped the session
# (GRT-0013), so setup repair keeps every buffer. In the trial the repairs
# took 4 minutes. With 73 buffers repair_design took the pins over the
# slew limit from 206 to 115, over the capacitance limit from 69 to 51
# and over the fanout limit from 52 to 7 (5 of them in the clock tree,
# which stays as built). Setup went from -6.24 to -1.44 ns (106 buffers,
# 515 cells sized up), and 1,008 hold buffers took hold from -1.56 to
# 0.06 ns (slow) and from -1.31 to -0.05 ns (fast).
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

# Route the changed nets globally
# The top's global route keeps some overflow, so the incremental route may
# end with overflow too.
global_route -end_incremental -allow_congestion

# Remove every wire and route again from the guides
# Only the changed nets' guides are new. In the trial, keeping the other
# wires failed twice. Where a kept wire turns onto a point with an
# extension, as the router writes at off-grid memory and port pins, the
# router reads it back as a diagonal segment and stops (DRT-1010, 2,720
# nets). With those removed as well, the 8,766 nets without wires met the
# kept ones in 744,672 violations at 60% of the first iteration, after
# about 20 minutes. Routing every net had 31,693 there, and took 24
# minutes for the whole first iteration.
set nets 0
foreach net [$block getNets] {
  if {[$net getSigType] ni {SIGNAL CLOCK}} {
    continue
  }
  set wire [$net getWire]
  if {$wire ne "NULL"} {
    odb::dbWire_destroy $wire
    incr nets
  }
}
puts "eco: $nets nets lose their wires"

report_step "global route"

# Route every net and clear the remaining violations
# The routing stops after eight iterations, as in the flow's own stage.
detailed_route -droute_end_iter 7 -verbose 1 \
  -output_drc $::env(REPORTS_DIR)/eco_drc.rpt -output_maze $::env(RESULTS_DIR)/eco_maze.log
report_step "detailed route"

# Count the antenna violations on the new wires
# A repair now would insert diodes on routed nets and route them again
# among kept wires, which failed above, so what is left is reported.
puts "eco: [check_antennas] nets break the antenna rules after routing"

# Fill the rows again and join the supplies
filler_placement $::env(FILL_CELLS)
global_connect
check_placement

# Time the repaired layout
extract_routed $::env(OBJECTS_DIR)/eco_end.spef
report_step "repaired layout"

write_db $::env(RDR_RESULT)
