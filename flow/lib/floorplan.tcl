# Floorplan procedures

# Convert between microns and database units
proc rdr_dbu {microns} {
  return [expr {round($microns * [[ord::get_db_tech] getDbUnitsPerMicron])}]
}

proc rdr_um {dbu} {
  return [expr {double($dbu) / [[ord::get_db_tech] getDbUnitsPerMicron]}]
}

# Round a length up to a multiple of a pitch
proc rdr_snap_up {length pitch} {
  return [expr {ceil($length / $pitch - 1e-9) * $pitch}]
}

# Sum the standard cell and macro areas in square microns
proc rdr_design_area {} {
  set cells 0.0
  set macros 0.0
  foreach inst [[ord::get_db_block] getInsts] {
    set master [$inst getMaster]
    set area [expr {[rdr_um [$master getWidth]] * [rdr_um [$master getHeight]]}]
    if {[$master isBlock]} {
      set macros [expr {$macros + $area}]
    } else {
      set cells [expr {$cells + $area}]
    }
  }
  return [list $cells $macros]
}

# Place a macro by its lower left corner and fix it
proc rdr_place_macro {inst x y orientation} {
  $inst setOrient $orientation
  $inst setLocation [rdr_dbu $x] [rdr_dbu $y]
  $inst setPlacementStatus FIRM
}

# Put the ports that match the patterns in a span of one edge
proc rdr_pin_span {patterns edge from to} {
  set names {}
  foreach port [get_ports $patterns] {
    lappend names [get_full_name $port]
  }
  set_io_pin_constraint -pin_names $names -region $edge:[format %.2f $from]-[format %.2f $to]
  return [llength $names]
}

# Print the floorplan's figures
proc rdr_report_utilization {label} {
  lassign [rdr_design_area] cells macros
  set core [[ord::get_db_block] getCoreArea]
  set core_area [expr {[rdr_um [$core dx]] * [rdr_um [$core dy]]}]
  puts [format "%s: cells %.0f um2, macros %.0f um2, core %.0f um2, utilization %.1f%%" \
    $label $cells $macros $core_area [expr {100.0 * ($cells + $macros) / $core_area}]]
}
