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
