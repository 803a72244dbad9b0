# Place each partition's reset release next to the partition's reset pin

# The core family's last release stage is repeated for each partition
# (head_release_n in the reset control), and its test-mode multiplexer
# drives the partition's rst_n alone. Global placement left all four
# release registers at the die centre in run top-c5-route, with the worst
# one 0.93 ns short of setup into partition 0. Here each register and its
# multiplexer are put just north of the partition's rst_n pin, and the
# detailed placement legalizes them there.
set block [ord::get_db_block]
set dbu [$block getDbUnitsPerMicron]
set release_offset [expr {round(8.0 * $dbu)}]

# Return the instance that drives a net, or NULL
proc rdr_net_driver {net} {
  foreach iterm [$net getITerms] {
    if {[$iterm isOutputSignal]} {
      return [$iterm getInst]
    }
  }
  return NULL
}

set moved 0
foreach head [$block getInsts] {
  if {[[$head getMaster] getName] ne "rdr_head"} {
    continue
  }
  set pin [$head findITerm rst_n]
  set box [$pin getBBox]
  set x [expr {([$box xMin] + [$box xMax]) / 2}]
  set y [expr {[[$head getBBox] yMax] + $release_offset}]
  set mux [rdr_net_driver [$pin getNet]]
  if {$mux eq "NULL"} {
    error "place: no driver on [$head getName]/rst_n"
  }
  $mux setLocation $x $y
  incr moved
  foreach iterm [$mux getITerms] {
    if {![$iterm isInputSignal] || [$iterm getNet] eq "NULL"} {
      continue
    }
    set source [rdr_net_driver [$iterm getNet]]
    if {$source ne "NULL" && [string match "*head_release_n*" [$source getName]]} {
      $source setLocation $x [expr {$y + $release_offset}]
      incr moved
    }
  }
}
if {$moved != 8} {
  error "place: $moved reset release cells moved, 8 expected (a register and a multiplexer for each partition)"
}
puts "place: $moved reset release cells put at their partitions' reset pins"

# Place each unit's reset release at the middle of the registers it releases
# The core family's last release stage is also repeated for each unit of
# the top (unit_release_n in the reset control). In run top-c8-route the
# one register for the whole top reached C2's locator through a tree across
# the die and missed recovery by 2.89 ns. Here each register and its
# test-mode multiplexer are put at the mean position of the reset pins that
# the multiplexer drives, for the repair after placement to build the
# unit's reset tree from there. The register's other load is the next
# register of its scan chain.
set unit_moved 0
foreach release [$block getInsts] {
  if {![string match "*unit_release_n*" [$release getName]]} {
    continue
  }
  set output [$release findITerm Q]
  set loads {}
  foreach iterm [[$output getNet] getITerms] {
    if {[$iterm isInputSignal] && [[$iterm getMTerm] getName] ne "SCD"} {
      lappend loads [$iterm getInst]
    }
  }
  if {[llength $loads] != 1} {
    error "place: [$release getName] drives [llength $loads] cells besides the scan chain, its test-mode multiplexer alone expected"
  }
  set mux [lindex $loads 0]
  set sum_x 0.0
  set sum_y 0.0
  set count 0
  foreach iterm [[[$mux getFirstOutput] getNet] getITerms] {
    if {![$iterm isInputSignal]} {
      continue
    }
    set box [[$iterm getInst] getBBox]
    set sum_x [expr {$sum_x + ([$box xMin] + [$box xMax]) / 2.0}]
    set sum_y [expr {$sum_y + ([$box yMin] + [$box yMax]) / 2.0}]
    incr count
  }
  set x [expr {round($sum_x / $count)}]
  set y [expr {round($sum_y / $count)}]
  $mux setLocation $x $y
  $release setLocation $x [expr {$y + $release_offset}]
  puts [format "place: %s and its multiplexer put at %.0f, %.0f um, the middle of %d reset pins" [$release getName] [expr {double($x) / $dbu}] [expr {double($y) / $dbu}] $count]
  incr unit_moved
}
if {$unit_moved != 16} {
  error "place: $unit_moved unit reset releases moved, 16 expected"
}
