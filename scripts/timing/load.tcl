# Flat design at one corner and one mode

# Pick the corner's views
# The kit has no standard cell view at -55 C, so the fast corner pairs the
# cells at -40 C with the memories at -55 C.
set corner $::env(TIMING_CORNER)
set mode $::env(TIMING_MODE)
set views $::env(PDK_ROOT)/ihp-sg13g2/libs.ref
switch $corner {
  slow {
    set cell_view sg13g2_stdcell_slow_1p08V_125C
    set memory_view slow_1p08V_125C
  }
  fast {
    set cell_view sg13g2_stdcell_fast_1p32V_m40C
    set memory_view fast_1p32V_m55C
  }
  default {
    error "unknown corner $corner"
  }
}
set memories {RM_IHPSG13_2P_256x32_c2_bm_bist RM_IHPSG13_1P_512x64_c2_bm_bist RM_IHPSG13_2P_256x16_c2_bm_bist}

# Read the cells and memories
puts "flat session: $mode at $corner"
read_liberty $views/sg13g2_stdcell/lib/$cell_view.lib
foreach memory $memories {
  read_liberty $views/sg13g2_sram/lib/${memory}_$memory_view.lib
}

# Link both levels' netlists
# The partition's netlist defines its module, so the top's instances of it
# link to the routed cells and not to an abstract.
set top $::env(TIMING_TOP)
set partition $::env(TIMING_PARTITION)
foreach netlist [list $::env(TIMING_PARTITION_NETLIST) $::env(TIMING_TOP_NETLIST)] {
  if {![file exists $netlist]} {
    error "netlist $netlist is missing"
  }
  puts "flat session: netlist $netlist"
  read_verilog $netlist
}
link_design $top
set partitions [get_cells -filter "ref_name == $partition"]
proc names {objects} {
  lsort [lmap object $objects {get_full_name $object}]
}
if {![llength $partitions]} {
  error "$top holds no instance of $partition"
}
puts "flat session: [llength $partitions] instances of $partition: [names $partitions]"

# Run a command and return what it reports
# Unlike sta::with_output_to_variable, this runs the command in the
# caller's scope and lets an error stop the session.
proc capture_report {script} {
  sta::redirect_string_begin
  set failed [catch {uplevel 1 $script} result options]
  set report [sta::redirect_string_end]
  if {$failed} {
    return -options $options $result
  }
  return $report
}

# Read each level's parasitics
# The reader drops every resistor at a node whose pin or net it does not
# find, and with it the loads beyond that node, so each of its warnings is
# kept and counted as a name of the SPEF that the netlist lacks.
set parasitics {}
set spef_misses {}
foreach level [list $top $partition] {
  set spef [expr {$level eq $top ? $::env(TIMING_TOP_SPEF) : $::env(TIMING_PARTITION_SPEF)}]
  dict set spef_misses $level 0
  if {$spef eq ""} {
    puts "flat session: NO PARASITICS for $level: no SPEF given, so its wires are not counted"
    dict set parasitics $level none
    continue
  }
  if {![file exists $spef]} {
    error "SPEF $spef of $level is missing"
  }
  if {$level eq $top} {
    set warnings [capture_report {read_spef $spef}]
  } else {
    set warnings ""
    foreach instance $partitions {
      append warnings [capture_report {read_spef -path [get_full_name $instance] $spef}]
    }
  }
  set misses [regexp -all -inline -line {^Warning.*$} $warnings]
  dict set spef_misses $level [llength $misses]
  foreach miss [lrange $misses 0 9] {
    puts "flat session: $level: $miss"
  }
  puts "flat session: parasitics of $level from $spef, [llength $misses] names not found in the netlist"
  dict set parasitics $level $spef
}

# Note the limits the constraints set on clock slew
# Every set_max_transition -clock_path of the mode is recorded as it is read,
# with the files that the constraints source.
set clock_slew_limits {}
set constraint_files {}
rename set_max_transition read_set_max_transition
proc set_max_transition {args} {
  if {"-clock_path" in $args} {
    lappend ::clock_slew_limits $args
  }
  uplevel 1 [list read_set_max_transition {*}$args]
}
rename source read_source
proc source {args} {
  lappend ::constraint_files [file normalize [lindex $args end]]
  uplevel 1 [list read_source {*}$args]
}

# Read the mode's constraints on the built trees
# The port budgets count from the mean clock arrival at the registers,
# which the constraints measure as they are read.
set ::clock_tree_built 1
set sdc $::env(TIMING_SDC)
if {![file exists $sdc]} {
  error "constraints $sdc are missing"
}
lappend constraint_files [file normalize $sdc]
read_sdc $sdc
rename source {}
rename read_source source
rename set_max_transition {}
rename read_set_max_transition set_max_transition
set_propagated_clock [all_clocks]
puts "flat session: constraints $constraint_files"
puts "flat session: clocks [names [all_clocks]]"

# Write a report of tab-separated rows
# The last row is "end", so that a report cut short is seen as one.
proc report_rows {name header rows} {
  set path [file join $::env(TIMING_OUT) $name]
  set file [open $path w]
  puts $file "# $header"
  foreach row $rows {
    puts $file [join $row \t]
  }
  puts $file end
  close $file
  puts "flat session: wrote $path ([llength $rows] rows)"
}

# Name the level of an instance path
proc level_of {path} {
  foreach instance $::partitions {
    set name [get_full_name $instance]
    if {[string first "$name/" $path] == 0} {
      return $name
    }
  }
  return $::top
}

# Count the drivers that the extraction missed
# A driver with loads and no parasitics means that a level's SPEF does not
# belong to its netlist. A partly annotated driver is one whose resistor
# network does not reach every load of its net, as when one level has no
# SPEF or a node between the driver and a load was dropped. The report
# lists the first kind by driver, and the second by driver, each followed
# by the pins that its network leaves out, one space further in.
set annotation [capture_report {report_parasitic_annotation -report_unannotated}]
set section ""
set missed {}
set partial {}
set left_out {}
set driver ""
set found {}
set listed {}
foreach line [split $annotation \n] {
  set name [string trim $line]
  if {[regexp {^Found (\d+) (unannotated|partially unannotated) drivers} $name -> count section]} {
    dict set found $section $count
    dict set listed $section 0
    continue
  }
  if {$name eq ""} continue
  if {$section eq "" || ($section eq "unannotated" && [string match "  *" $line])} {
    error "parasitic annotation report: unexpected line '$line'"
  }
  if {[string match "  *" $line]} {
    set level [level_of $name]
    dict incr partial $level
    lappend left_out [list $level $driver $name]
    continue
  }
  dict incr listed $section
  if {$section eq "partially unannotated"} {
    set driver $name
    continue
  }
  set level [level_of $name]
  set pin [get_pins -quiet $name]
  if {$pin ne ""} {
    set net [get_nets -quiet -of_objects $pin]
  } else {
    set net [get_nets -quiet $name]
  }
  if {$net eq "" || $net eq "NULL"} continue
  if {[llength [get_pins -quiet -of_objects $net -filter "direction == input"]]} {
    dict incr missed $level
  }
}
if {[lsort [dict keys $found]] ne {{partially unannotated} unannotated} || $found ne $listed} {
  error "parasitic annotation report: the drivers listed ($listed) are not those counted ($found)"
}
foreach row [lrange $left_out 0 9] {
  lassign $row level driver pin
  puts "flat session: $pin is left out of the parasitics of its driver $driver"
}
report_rows left_out.tsv "level driver pin" $left_out

# Sum the figures of each level
proc level_count {counts level} {
  set count 0
  dict for {place number} $counts {
    if {$place eq $level || ($level eq $::partition && $place ne $::top)} {
      incr count $number
    }
  }
  return $count
}
set rows {}
foreach level [list $top $partition] {
  set loaded [level_count $missed $level]
  set partly [level_count $partial $level]
  set misses [dict get $spef_misses $level]
  lappend rows [list parasitics $level [dict get $parasitics $level] $loaded $partly $misses]
  puts "flat session: $level has $loaded loaded drivers without parasitics, $partly pins left out of partly described nets and $misses SPEF names not in the netlist"
}
report_rows session.tsv "parasitics level spef loaded_drivers_without_parasitics pins_of_partly_described_nets spef_names_not_in_netlist" $rows

# Place the partition's exceptions on every instance
source [file join [file dirname [info script]] partition_exceptions.tcl]
