# Placement checks for CI

# Read the placed block at the slow corner
set platform $::env(FLOW_HOME)/platforms/ihp-sg13g2
read_db $::env(RDR_ODB)
read_liberty $platform/lib/sg13g2_stdcell_slow_1p08V_125C.lib
foreach view $::env(RDR_LIBS) {
  read_liberty $view
}
set block [ord::get_db_block]
set failures 0

# Read the mode's constraints and keep what the timer said
# A pattern that matches nothing is only a warning in the timer.
tee -variable sdc_messages -quiet [list read_sdc $::env(RDR_SDC)]
set unmatched [regexp -all -inline -line {^.*(not found|no valid objects).*$} $sdc_messages]
puts "check: $::env(RDR_MODE) constraints, [llength $unmatched] names that match nothing"
foreach line $unmatched {
  puts "  $line"
}
incr failures [llength $unmatched]

# List unconstrained endpoints
# Each mode leaves some endpoints to the others, so the caller fails only
# on those that no sign-off mode times.
set endpoints {}
foreach finding [sta::check_timing_cmd 0 0 0 0 1 0 0] {
  lappend endpoints {*}[lrange $finding 1 end]
}
set report [open $::env(RDR_ENDPOINTS) w]
foreach name [lsort $endpoints] {
  puts $report $name
}
close $report
puts "check: $::env(RDR_MODE) leaves [llength $endpoints] endpoints unconstrained"

# Check each macro
# It must be fixed, on the manufacturing grid, inside the core and clear
# of every other macro.
set grid [[ord::get_db_tech] getManufacturingGrid]
set core [$block getCoreArea]
set macros {}
foreach inst [$block getInsts] {
  if {[[$inst getMaster] isBlock]} {
    lappend macros $inst
  }
}
set illegal 0
foreach inst $macros {
  set box [$inst getBBox]
  set faults {}
  if {[$inst getPlacementStatus] ni {FIRM LOCKED}} {
    lappend faults "not fixed"
  }
  if {[$box xMin] % $grid || [$box yMin] % $grid} {
    lappend faults "off the manufacturing grid"
  }
  if {[$box xMin] < [$core xMin] || [$box yMin] < [$core yMin] || [$box xMax] > [$core xMax] || [$box yMax] > [$core yMax]} {
    lappend faults "outside the core"
  }
  foreach other $macros {
    if {$other ne $inst && [$box overlaps [$other getBBox]]} {
      lappend faults "overlaps [$other getName]"
    }
  }
  if {[llength $faults]} {
    puts "  [$inst getName]: [join $faults {, }]"
    incr illegal
  }
}
puts "check: [llength $macros] macros, $illegal illegal"
incr failures $illegal

# Check every supply pin
set open 0
foreach inst [$block getInsts] {
  foreach iterm [$inst getITerms] {
    if {[[$iterm getMTerm] getSigType] ni {POWER GROUND}} {
      continue
    }
    set net [$iterm getNet]
    if {$net eq "NULL" || [$net getSigType] ne [[$iterm getMTerm] getSigType]} {
      if {$open < 20} {
        puts "  [$inst getName]/[[$iterm getMTerm] getName] is not on a supply net"
      }
      incr open
    }
  }
}
puts "check: $open supply pins unconnected"
incr failures $open

# Check that every supply net's grid is whole
# Cells are not legal yet after global placement, so their own
# connections are the pin check's above.
foreach net [$block getNets] {
  if {[$net getSigType] in {POWER GROUND}} {
    if {[catch {check_power_grid -net [$net getName] -floorplanning} message]} {
      puts "check: supply [$net getName] does not reach the grid: $message"
      incr failures
    } else {
      puts "check: supply [$net getName] reaches the grid"
    }
  }
}

if {$failures} {
  puts "check: $failures failures"
  exit 1
}
puts "check: passed"
