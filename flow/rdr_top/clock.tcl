# Top clock trees

# Estimate clock wires on Metal4
# The trunks from the north pins to the dividers at the centre and on to
# the partitions' north pins run on the upper signal layers.
set_wire_rc -clock -layer Metal4

set block [ord::get_db_block]
set db [ord::get_db]
set ::clock_cells {}

# Free the bypass delay cells
# The floorplan kept them through buffer removal by dont_touch; the trunk
# below rewires their inputs.
foreach inst [$block getInsts] {
  if {[regexp {_delay\\?/u_cell$} [$inst getName]] && [$inst isDoNotTouch]} {
    $inst setDoNotTouch 0
  }
}

# Convert between microns and database units
proc clock_dbu {microns} {
  return [expr {round($microns * [[ord::get_db_tech] getDbUnitsPerMicron])}]
}

proc clock_um {dbu} {
  return [expr {double($dbu) / [[ord::get_db_tech] getDbUnitsPerMicron]}]
}

# Place a cell centred on a point, for the legalizer to settle
proc clock_place {inst x y} {
  set master [$inst getMaster]
  $inst setLocation [clock_dbu [expr {$x - [clock_um [$master getWidth]] / 2}]] [clock_dbu [expr {$y - [clock_um [$master getHeight]] / 2}]]
  $inst setPlacementStatus PLACED
}

# Add a buffer at a point, driven by a net, and return its output net
# The output net takes the given name and the buffer the name with _buf,
# since a netlist cannot give a cell and a net one name.
proc clock_buffer {name master_name net x y} {
  set block [ord::get_db_block]
  set inst [odb::dbInst_create $block [[ord::get_db] findMaster $master_name] "${name}_buf"]
  set output [odb::dbNet_create $block $name]
  $output setSigType CLOCK
  [$inst findITerm A] connect $net
  [$inst findITerm X] connect $output
  clock_place $inst $x $y
  lappend ::clock_cells $inst
  return $output
}

# Put a buffer between a net and its loads, except the given pins
proc clock_split {name net x y {keep {}}} {
  set loads {}
  foreach pin [$net getITerms] {
    if {![$pin isOutputSignal] && $pin ni $keep} {
      lappend loads $pin
    }
  }
  set driven [clock_buffer $name sg13g2_buf_16 $net $x $y]
  foreach pin $loads {
    $pin disconnect
    $pin connect $driven
  }
  return $driven
}

# Find the pin's instance location in microns
proc clock_pin_xy {pin} {
  lassign [$pin getAvgXY] found x y
  return [list [clock_um $x] [clock_um $y]]
}

# Find the roots by their constraints
# clk_core and scan_clk are ports. The divided clocks are defined on their
# muxes, which sit behind the divider flops and the bypass delay cells.
set core_port [$block findBTerm [get_full_name [get_property [get_clocks clk_core] sources]]]
set scan_port [$block findBTerm [get_full_name [get_property [get_clocks scan_clk] sources]]]
set core_net [$core_port getNet]
set scan_net [$scan_port getNet]
set divided_muxes {}
foreach clock {clk_div2 clk_div4} {
  set source [get_property [get_clocks $clock] sources]
  dict set divided_muxes $clock [sta::sta_to_db_inst [[lindex $source 0] instance]]
}

# Find the core mux and the divider flops on the core port's net
set core_mux ""
set divider_flops {}
foreach pin [$core_net getITerms] {
  set inst [$pin getInst]
  if {[[$inst getMaster] getName] eq [[[dict get $divided_muxes clk_div2] getMaster] getName]} {
    set core_mux $inst
  } else {
    lappend divider_flops $inst
  }
}
puts "clock: core mux [$core_mux getName], divider flops [lmap inst $divider_flops {$inst getName}]"
set ::clock_core_mux $core_mux
set ::clock_divided_muxes $divided_muxes

# Keep each divider flop's output for its mux alone
# A scan chain or other logic that also reads the flop would slow the
# divided clock's edge with its wire. The top's scan script leaves the
# divider flops out of the chains, so this normally finds nothing.
set isolation_buffers {}
foreach flop $divider_flops {
  set output [$flop findITerm Q]
  set divided [$output getNet]
  set others {}
  foreach pin [$divided getITerms] {
    if {$pin ne $output && [[[$pin getInst] getMaster] getName] ne [[$core_mux getMaster] getName]} {
      lappend others $pin
    }
  }
  if {[llength $others]} {
    set name "[$flop getName]_scan"
    set inst [odb::dbInst_create $block [$db findMaster sg13g2_buf_1] "${name}_buf"]
    set scan_output [odb::dbNet_create $block $name]
    [$inst findITerm A] connect $divided
    [$inst findITerm X] connect $scan_output
    foreach pin $others {
      $pin disconnect
      $pin connect $scan_output
    }
    lappend isolation_buffers $inst
  }
}

# Put back the bypass delay cells where synthesis cleanup removed them
# In the test modes scan_clk reaches each divided root through a delay
# that stands in for the divider flop's clock-to-output.
set delay_cells {}
dict for {clock mux} $divided_muxes {
  set bypass [[$mux findITerm A1] getNet]
  if {$bypass eq $scan_net} {
    set name [string map {_mux _delay} [$mux getName]]
    set delay [odb::dbInst_create $block [$db findMaster sg13g2_dlygate4sd2_1] $name]
    set delayed [odb::dbNet_create $block "[$delay getName]_out"]
    [$mux findITerm A1] disconnect
    [$delay findITerm A] connect $scan_net
    [$delay findITerm X] connect $delayed
    [$mux findITerm A1] connect $delayed
    puts "clock: bypass delay [$delay getName] restored ahead of [$mux getName]"
  } else {
    set delay [[$bypass getFirstOutput] getInst]
  }
  lappend delay_cells $delay
}

# Place the dividers in the intake band on the die's centre line
# The flops, the three muxes and the bypass delays sit together, so the
# three roots start from one point in every mode. The band runs from the
# partitions' north edges to the south edges of bank row 0. From there the
# partition feeds run a few microns down to the partitions' north pins, and
# the top trees run north to the bank channel. At the die's centre point,
# which lies in the channel between the second and third partitions, the
# roots of the top trees ran 450 um north to the bank channel, and the
# clk_div2 root's wire took 1.76 ns in run top-c2-route4.
set die [$block getDieArea]
set centre_x [clock_um [expr {([$die xMin] + [$die xMax]) / 2}]]
set head_top [$die yMin]
foreach inst [$block getInsts] {
  if {[[$inst getMaster] getName] eq "rdr_head"} {
    set head_top [expr {max($head_top, [[$inst getBBox] yMax])}]
  }
}
set bank_bottom [$die yMax]
foreach inst [$block getInsts] {
  set master [$inst getMaster]
  if {[$master isBlock] && [$master getName] ne "rdr_head" && [[$inst getBBox] yMin] >= $head_top} {
    set bank_bottom [expr {min($bank_bottom, [[$inst getBBox] yMin])}]
  }
}
set centre_y [clock_um [expr {($head_top + $bank_bottom) / 2}]]
set column 0
foreach inst [concat $divider_flops [list $core_mux] [dict values $divided_muxes] $delay_cells $isolation_buffers] {
  clock_place $inst [expr {$centre_x - 6 + 6 * ($column % 3)}] [expr {$centre_y - 4 + 4 * ($column / 3)}]
  incr column
}
puts [format "clock: dividers at %.1f %.1f um" $centre_x $centre_y]

# Run a trunk from a port down to the centre
# Repeaters stand every trunk_step um on the straight line from the pin.
# At 300 um the clk_div2 feed to the outer partitions took seven buffers
# and 0.94 ns after routing in run top-c8-route, about 0.13 ns a buffer
# of which the wire took little, so the step is 450 um.
set trunk_step 450.0
proc clock_trunk {port name centre_x centre_y step} {
  set net [$port getNet]
  set pin [lindex [$port getBPins] 0]
  set box [$pin getBBox]
  set x [clock_um [expr {([$box xMin] + [$box xMax]) / 2}]]
  set y [clock_um [expr {([$box yMin] + [$box yMax]) / 2}]]
  set length [expr {abs($centre_x - $x) + abs($centre_y - $y)}]
  set stages [expr {max(1, int(ceil($length / $step)))}]
  set loads [lmap pin [$net getITerms] {set pin}]
  set driven $net
  for {set stage 1} {$stage <= $stages} {incr stage} {
    set fraction [expr {double($stage) / $stages}]
    set driven [clock_buffer "${name}_$stage" sg13g2_buf_16 $driven \
      [expr {$x + $fraction * ($centre_x - $x)}] [expr {$y + $fraction * ($centre_y - $y)}]]
  }
  foreach pin $loads {
    $pin disconnect
    $pin connect $driven
  }
  puts [format "clock: trunk %s, %.0f um in %d stages" $name $length $stages]
  return $driven
}
set core_trunk [clock_trunk $core_port clk_core_trunk $centre_x $centre_y $trunk_step]
set scan_trunk [clock_trunk $scan_port scan_clk_trunk $centre_x $centre_y $trunk_step]

# Find the branch point of a set of partition pins
# It sits at the middle of the span of the pins, the given height above them.
proc clock_feed_point {pins height} {
  set xs [lmap pin $pins {lindex [clock_pin_xy $pin] 0}]
  set y [lindex [clock_pin_xy [lindex $pins 0]] 1]
  return [list [expr {([tcl::mathfunc::min {*}$xs] + [tcl::mathfunc::max {*}$xs]) / 2}] [expr {$y + $height}]]
}

# Feed a set of partition pins by a matched binary tree
# Each branch point sits at the middle of the span of the pins it feeds,
# so the two branches below it are equally long. A branch longer than the
# trunk step gets repeaters at equal spacing: in run top-c2-route4 the
# scan feed's first branches ran about 830 um from one buffer each and
# reached the next buffers with slews of 2.7 and 2.9 ns. The first branch
# point is the feed's root buffer itself, so it gets no buffer here.
proc clock_feed {name net pins height from_x from_y step {root 0}} {
  set pins [lmap entry [lsort -real -index 0 [lmap pin $pins {list [lindex [clock_pin_xy $pin] 0] $pin}]] {lindex $entry 1}]
  lassign [clock_feed_point $pins $height] x y
  if {$root} {
    set half [expr {[llength $pins] / 2}]
    clock_feed ${name}_0 $net [lrange $pins 0 $half-1] $height $x $y $step
    clock_feed ${name}_1 $net [lrange $pins $half end] $height $x $y $step
    return
  }
  set length [expr {abs($x - $from_x) + abs($y - $from_y)}]
  set repeaters [expr {max(0, int(ceil($length / $step)) - 1)}]
  for {set stage 1} {$stage <= $repeaters} {incr stage} {
    set fraction [expr {double($stage) / ($repeaters + 1)}]
    set net [clock_buffer "${name}_r$stage" sg13g2_buf_16 $net \
      [expr {$from_x + $fraction * ($x - $from_x)}] [expr {$from_y + $fraction * ($y - $from_y)}]]
  }
  set driven [clock_buffer $name sg13g2_buf_16 $net $x $y]
  if {[llength $pins] == 1} {
    set pin [lindex $pins 0]
    $pin disconnect
    $pin connect $driven
    return
  }
  set half [expr {[llength $pins] / 2}]
  clock_feed ${name}_0 $driven [lrange $pins 0 $half-1] $height $x $y $step
  clock_feed ${name}_1 $driven [lrange $pins $half end] $height $x $y $step
}

# Find the partitions' pins on a net
proc clock_partition_pins {net} {
  set pins {}
  foreach pin [$net getITerms] {
    if {[[[$pin getInst] getMaster] isBlock]} {
      lappend pins $pin
    }
  }
  return $pins
}

# Keep the roots for the balance after the tree is built
set ::clock_tree_roots {}
set ::clock_feed_roots {}

# Split each divided root into the partition feed and the top tree
# The feed is built here, pin for pin alike for every clock; the tree
# builder takes the top's own sinks behind a root buffer of their own.
set tree_nets {}
set feed_height 12.0
dict for {clock mux} $divided_muxes {
  set root [[$mux findITerm X] getNet]
  set pins [clock_partition_pins $root]
  set top_loads [expr {[llength [$root getITerms]] - 1 - [llength $pins]}]
  if {$top_loads > 0} {
    set top [clock_split "${clock}_top" $root $centre_x [expr {$centre_y + 8}] $pins]
    lappend tree_nets $top
    dict set ::clock_tree_roots $clock [[$top getFirstOutput] getInst]
  }
  lassign [clock_feed_point $pins $feed_height] x y
  set start [clock_buffer "${clock}_feed" sg13g2_buf_16 $root $x $y]
  foreach pin $pins {
    $pin disconnect
  }
  clock_feed "${clock}_feed_tree" $start $pins $feed_height $x $y $trunk_step 1
  dict set ::clock_feed_roots $clock [[$start getFirstOutput] getInst]
  puts "clock: $clock feeds [llength $pins] partition pins and $top_loads top sinks"
}

# Feed the partitions' scan clock pins the same way
set scan_pins [clock_partition_pins $scan_trunk]
foreach pin $scan_pins {
  $pin disconnect
}
lassign [clock_feed_point $scan_pins $feed_height] x y
set scan_start [clock_buffer scan_clk_feed sg13g2_buf_16 $scan_trunk $x $y]
clock_feed scan_clk_feed_tree $scan_start $scan_pins $feed_height $x $y $trunk_step 1
dict set ::clock_feed_roots scan_clk [[$scan_start getFirstOutput] getInst]
puts "clock: scan_clk feeds [llength $scan_pins] partition pins"

# Give the core root a buffer of its own
set core_root [[$core_mux findITerm X] getNet]
set top [clock_split clk_core_top $core_root $centre_x [expr {$centre_y + 8}]]
lappend tree_nets $top
dict set ::clock_tree_roots clk_core [[$top getFirstOutput] getInst]

# Give each distant group of a gate's registers a gate of its own
# The placement put the coefficient copies of C2's lanes near the locator
# at the die's centre, while their local_index registers stay in the lane,
# 1,000 to 1,500 um away. The tree builder then either drove both groups
# from one leaf (355 ps of slew at the typical corner in run top-c9's
# clock stage) or cloned the gate with its clock pin left unconnected. A
# group that lies more than clock_gate_gap um from the rest of the gate's
# registers gets a copy of the gate at its centre, on the same clock,
# enable and test enable, so the tree builder reaches both gates.
set ::clock_gate_gap 400.0
proc clock_distant_groups {pins gap} {
  set points [lmap pin $pins {concat [clock_pin_xy $pin] [list $pin]}]
  set xs [lmap point $points {lindex $point 0}]
  set ys [lmap point $points {lindex $point 1}]
  set index [expr {[tcl::mathfunc::max {*}$ys] - [tcl::mathfunc::min {*}$ys] > [tcl::mathfunc::max {*}$xs] - [tcl::mathfunc::min {*}$xs] ? 1 : 0}]
  set points [lsort -real -index $index $points]
  set cut 0
  set widest 0.0
  for {set i 1} {$i < [llength $points]} {incr i} {
    set distance [expr {[lindex $points $i $index] - [lindex $points $i-1 $index]}]
    if {$distance > $widest} {
      set widest $distance
      set cut $i
    }
  }
  set sorted [lmap point $points {lindex $point 2}]
  if {$widest < $gap} {
    return [list $sorted]
  }
  return [concat [clock_distant_groups [lrange $sorted 0 $cut-1] $gap] [clock_distant_groups [lrange $sorted $cut end] $gap]]
}

set gate_copies 0
foreach gate [$block getInsts] {
  set output [$gate findITerm GCLK]
  if {$output eq "NULL" || [$output getNet] eq "NULL" || [[$gate findITerm CLK] getNet] eq "NULL"} {
    continue
  }
  set gated [$output getNet]
  set loads {}
  foreach pin [$gated getITerms] {
    if {![$pin isOutputSignal]} {
      lappend loads $pin
    }
  }
  if {[llength $loads] < 2} {
    continue
  }
  set groups [lsort -command {apply {{a b} {expr {[llength $b] - [llength $a]}}}} [clock_distant_groups $loads $::clock_gate_gap]]
  set copy 0
  foreach group [lrange $groups 1 end] {
    incr copy
    set name "[$gate getName]_group$copy"
    set inst [odb::dbInst_create $block [$gate getMaster] $name]
    foreach pin {CLK GATE SCE} {
      [$inst findITerm $pin] connect [[$gate findITerm $pin] getNet]
    }
    set copied [odb::dbNet_create $block "[$gated getName]_group$copy"]
    [$inst findITerm GCLK] connect $copied
    foreach pin $group {
      $pin disconnect
      $pin connect $copied
    }
    lassign [clock_pin_xy [lindex $group 0]] x y
    clock_place $inst $x $y
    incr gate_copies
    puts "clock: [$gate getName] keeps [llength [lindex $groups 0]] registers, $name takes [llength $group]"
  }
}
puts "clock: $gate_copies gate copies for distant register groups"

# Add the AHB root and every gated net below the roots
foreach clock {hclk} {
  set port [$block findBTerm [get_full_name [get_property [get_clocks $clock] sources]]]
  foreach pin [[$port getNet] getITerms] {
    set output [[$pin getInst] findITerm X]
    if {$output ne "NULL"} {
      lappend tree_nets [$output getNet]
    }
    if {[[[$pin getInst] getMaster] getName] eq [[$core_mux getMaster] getName]} {
      set ::clock_hclk_mux [$pin getInst]
    }
  }
}
set pending $tree_nets
while {[llength $pending]} {
  set net [lindex $pending 0]
  set pending [lrange $pending 1 end]
  foreach pin [$net getITerms] {
    set gated [[$pin getInst] findITerm GCLK]
    if {$gated ne "NULL" && [$gated getNet] ne "NULL" && [$gated getNet] ni $tree_nets} {
      lappend tree_nets [$gated getNet]
      lappend pending [$gated getNet]
    }
  }
}
puts "clock: tree builder takes [llength $tree_nets] nets"

# Move each clock gate to the middle of its registers
# Its gated tree then starts where its sinks are, and the tree above it
# reaches it like any other sink.
foreach net $tree_nets {
  set driver [[$net getFirstOutput] getInst]
  if {[$driver findITerm GCLK] eq "NULL"} {
    continue
  }
  set sum_x 0.0
  set sum_y 0.0
  set count 0
  foreach pin [$net getITerms] {
    if {![$pin isOutputSignal]} {
      lassign [clock_pin_xy $pin] x y
      set sum_x [expr {$sum_x + $x}]
      set sum_y [expr {$sum_y + $y}]
      incr count
    }
  }
  clock_place $driver [expr {$sum_x / $count}] [expr {$sum_y / $count}]
}

# Take the memories' clock pins off the tree nets
# The tree builder gives macro pins a tree of their own. In run
# top-c2-route4 one of its leaves drove five memories across the die
# (1,130 fF), and the delay cells added in front of bank 1 stood at the
# memory's corner, so its clock pin saw a 0.89 ns slew and a hold time of
# 1.50 ns. Each memory pin is hung on the register tree after it is built,
# behind a buffer of its own at the pin. A net left with no other load
# keeps its memory pins.
set ::clock_memory_pins {}
foreach net $tree_nets {
  set memory_pins {}
  set other_loads 0
  foreach pin [$net getITerms] {
    if {[$pin isOutputSignal]} {
      continue
    }
    set master [[$pin getInst] getMaster]
    if {[$master isBlock] && [$master getName] ne "rdr_head"} {
      lappend memory_pins $pin
    } else {
      incr other_loads
    }
  }
  if {$other_loads == 0} {
    continue
  }
  foreach pin $memory_pins {
    lappend ::clock_memory_pins [list $pin $net]
    $pin disconnect
  }
}
puts "clock: [llength $::clock_memory_pins] memory clock pins taken off the tree nets"

# Legalize the clock cells and hold the placed ones
# The tree builder and every later legalization leave them where the
# data flow puts them.
detailed_placement
foreach inst [concat $::clock_cells $divider_flops $delay_cells $isolation_buffers [list $core_mux] [dict values $divided_muxes]] {
  $inst setPlacementStatus FIRM
}

# Build the top trees below the roots
# Without a non-default rule: with the tree builder's rule on the root
# nets, the global router charged each of them about 300 tracks a tile,
# which showed as a wall of overflow across bank row 0 and the partitions.
if {![info exists ::clock_tree_options]} {
  set ::clock_tree_options {-balance_levels}
}
set ::env(CTS_ARGS) [list -clk_nets [join [lmap net $tree_nets {$net getName}]] \
  -sink_clustering_enable -sink_clustering_size $::env(CTS_CLUSTER_SIZE) \
  -distance_between_buffers $::env(CTS_BUF_DISTANCE) -repair_clock_nets -apply_ndr none {*}$::clock_tree_options]

# Hang each memory clock pin on the built tree
# The pin takes a buffer of its own at the pin, driven by the nearest net of
# its tree that has room for one more load under the fanout limit of 8.
proc clock_tree_below {net} {
  set nets [list $net]
  foreach pin [$net getITerms] {
    if {[$pin isOutputSignal]} {
      continue
    }
    set inst [$pin getInst]
    if {[clock_is_buffer $inst]} {
      set below [[$inst findITerm X] getNet]
      if {$below ne "NULL"} {
        set nets [concat $nets [clock_tree_below $below]]
      }
    }
  }
  return $nets
}

proc clock_attach_memories {} {
  set block [ord::get_db_block]
  set master [[ord::get_db] findMaster sg13g2_buf_8]
  set index 0
  foreach entry $::clock_memory_pins {
    lassign $entry pin root
    lassign [clock_pin_xy $pin] x y
    set best ""
    set best_distance 0
    foreach net [clock_tree_below $root] {
      set loads 0
      foreach load [$net getITerms] {
        if {![$load isOutputSignal]} {
          incr loads
        }
      }
      if {$loads >= 8} {
        continue
      }
      set driver [$net getFirstOutput]
      if {$driver eq "NULL" || [string match clock_memory_* [[$driver getInst] getName]]} {
        continue
      }
      lassign [clock_pin_xy $driver] dx dy
      set distance [expr {abs($dx - $x) + abs($dy - $y)}]
      if {$best eq "" || $distance < $best_distance} {
        set best $net
        set best_distance $distance
      }
    }
    if {$best eq ""} {
      puts "clock: no net of [$root getName]'s tree has room for [[$pin getInst] getName], so its root drives it"
      set best $root
    }
    set name "clock_memory_$index"
    incr index
    set inst [odb::dbInst_create $block $master "${name}_buf"]
    set output [odb::dbNet_create $block $name]
    $output setSigType CLOCK
    [$inst findITerm A] connect $best
    [$inst findITerm X] connect $output
    $pin connect $output
    clock_place $inst $x $y
    puts [format "clock: %s/%s hung on %s, driver %.0f um away" [[$pin getInst] getName] [[$pin getMTerm] getName] [$best getName] $best_distance]
  }
}

# Split the tree builder's nets that drive more than eight loads
# Liberty's fanout limit of 8 holds on clock nets too. In run top-c2-route4
# the first buffers of five gated trees (C2's locator, the result registers
# and hclk) drove 16 or 32 buffers each. Their loads are cut in halves
# across the longer side of their spread until each group holds eight at
# most, and each group gets a buffer at its centre.
proc clock_groups {pins} {
  if {[llength $pins] <= 8} {
    return [list $pins]
  }
  set points [lmap pin $pins {concat [clock_pin_xy $pin] [list $pin]}]
  set xs [lmap point $points {lindex $point 0}]
  set ys [lmap point $points {lindex $point 1}]
  set index 0
  if {[tcl::mathfunc::max {*}$ys] - [tcl::mathfunc::min {*}$ys] > [tcl::mathfunc::max {*}$xs] - [tcl::mathfunc::min {*}$xs]} {
    set index 1
  }
  set sorted [lmap point [lsort -real -index $index $points] {lindex $point 2}]
  set half [expr {[llength $sorted] / 2}]
  return [concat [clock_groups [lrange $sorted 0 $half-1]] [clock_groups [lrange $sorted $half end]]]
}

proc clock_split_fanout {} {
  set count 0
  foreach net [[ord::get_db_block] getNets] {
    set driver [$net getFirstOutput]
    if {$driver eq "NULL" || ![string match clkbuf_* [[$driver getInst] getName]]} {
      continue
    }
    set loads {}
    foreach pin [$net getITerms] {
      if {![$pin isOutputSignal]} {
        lappend loads $pin
      }
    }
    if {[llength $loads] <= 8} {
      continue
    }
    foreach group [clock_groups $loads] {
      set sum_x 0.0
      set sum_y 0.0
      foreach pin $group {
        lassign [clock_pin_xy $pin] x y
        set sum_x [expr {$sum_x + $x}]
        set sum_y [expr {$sum_y + $y}]
      }
      set driven [clock_buffer "clock_split_$count" sg13g2_buf_16 $net [expr {$sum_x / [llength $group]}] [expr {$sum_y / [llength $group]}]]
      incr count
      foreach pin $group {
        $pin disconnect
        $pin connect $driven
      }
    }
    puts "clock: [$net getName] drove [llength $loads] loads, now [llength [clock_groups $loads]] group buffers"
  }
  puts "clock: $count group buffers added under the fanout limit"
}

# Join the tree builder's gate clones to their gate's clock
# The tree builder clones a clock gate whose registers lie in distant
# groups, but leaves the clone's clock pin unconnected: the clock stage of
# run top-c9 left the four local_index registers of five C2 lanes with no
# clock. A clone shares its gate's enable and test enable, and its name
# ends with the gate's name.
proc clock_join_clones {} {
  set gates {}
  foreach inst [[ord::get_db_block] getInsts] {
    if {[$inst findITerm GCLK] ne "NULL"} {
      lappend gates $inst
    }
  }
  foreach clone $gates {
    set clock_pin [$clone findITerm CLK]
    if {[$clock_pin getNet] ne "NULL" || [[$clone findITerm GCLK] getNet] eq "NULL"} {
      continue
    }
    set match ""
    foreach gate $gates {
      set net [[$gate findITerm CLK] getNet]
      if {$net eq "NULL" || [[$gate findITerm GATE] getNet] ne [[$clone findITerm GATE] getNet] || [[$gate findITerm SCE] getNet] ne [[$clone findITerm SCE] getNet]} {
        continue
      }
      set name [$gate getName]
      if {$match eq "" || [string range [$clone getName] end-[expr {[string length $name] - 1}] end] eq $name} {
        set match $gate
      }
    }
    if {$match eq ""} {
      puts "clock: [$clone getName] has no clock and no gate like it"
      continue
    }
    $clock_pin connect [[$match findITerm CLK] getNet]
    puts "clock: [$clone getName] takes the clock of [$match getName]"
  }
}

# Move each distant clock gate to the earliest tree buffer near it
# The tree builder's leaf for C2's result gate stood 1,580 um from it, and
# repeaters on that wire made the gate's branch the latest of clk_core,
# which set the common arrival at 3.109 ns in trial clk-s2 (2.945 ns
# without them). A gate out of reach of its driver takes the tree buffer
# of the same root, with room for one more load and no farther than its
# driver, that reaches it first, counting the buffer's own arrival and
# 0.1 ns for each 800 um to the gate. The balance then delays its branch
# like any other. Without the distance bound, lane gates moved to the
# root nets across the die, whose longer wires delayed every branch of
# clk_div2 (3.076 ns in trial clk-s4).
set ::clock_wire_delay [expr {0.1 / 800.0}]
proc clock_attach_far_gates {} {
  dict for {clock root} $::clock_tree_roots {
    set nets [clock_tree_below [[$root findITerm X] getNet]]
    set far {}
    set arrivals {}
    foreach net $nets {
      set driver [$net getFirstOutput]
      lassign [clock_pin_xy $driver] driver_x driver_y
      dict set arrivals $net [clock_arrival [clock_sta_pin $driver] $clock]
      foreach pin [$net getITerms] {
        if {[$pin isOutputSignal] || [[$pin getInst] findITerm GCLK] eq "NULL"} {
          continue
        }
        lassign [clock_pin_xy $pin] x y
        if {abs($x - $driver_x) + abs($y - $driver_y) > $::clock_reach} {
          lappend far $pin
        }
      }
    }
    foreach pin $far {
      lassign [clock_pin_xy $pin] x y
      set current [$pin getNet]
      lassign [clock_pin_xy [$current getFirstOutput]] driver_x driver_y
      set best ""
      set reach [expr {abs($x - $driver_x) + abs($y - $driver_y)}]
      set best_time [expr {[dict get $arrivals $current] + $::clock_wire_delay * $reach}]
      foreach net $nets {
        set driver [$net getFirstOutput]
        if {![clock_is_buffer [$driver getInst]] || [clock_memory_load $net] ne "" || [llength [$net getITerms]] > 8 || [dict get $arrivals $net] eq ""} {
          continue
        }
        lassign [clock_pin_xy $driver] net_x net_y
        set distance [expr {abs($x - $net_x) + abs($y - $net_y)}]
        set time [expr {[dict get $arrivals $net] + $::clock_wire_delay * $distance}]
        if {$distance <= $reach && $time < $best_time} {
          set best $net
          set best_time $time
        }
      }
      if {$best ne ""} {
        $pin disconnect
        $pin connect $best
        puts [format "clock: %s moved to %s, reached at about %.3f ns" [[$pin getInst] getName] [$best getName] $best_time]
      }
    }
  }
}

# Give the distant sinks of each tree net a buffer of their own
# In the clock stage of run top-c9 the tree builder's leaf buffers drove
# registers and clock gates up to 1,580 um away, which saw 250 to 355 ps
# of slew at the typical corner. The sinks of a net (registers, clock
# gates and memory buffers) are cut into groups at most clock_group_span
# um across, and each group out of clock_reach of the driver gets a buffer
# at its centre, with a repeater every clock_repeater_step um on the way.
# The tree's own buffers stay where they are, so its levels keep their
# depth. Each stage adds about 0.1 ns, so the partition feeds' 450 um
# step would lengthen these branches, while with 800 um the repeaters'
# inputs saw at most 125 ps at the typical corner in trial clk-s2.
set ::clock_reach 200.0
set ::clock_group_span 150.0
set ::clock_repeater_step 800.0

# Cut pins into groups across the widest gap of their longer side
proc clock_near_groups {pins span} {
  set points [lmap pin $pins {concat [clock_pin_xy $pin] [list $pin]}]
  set xs [lmap point $points {lindex $point 0}]
  set ys [lmap point $points {lindex $point 1}]
  set width [expr {[tcl::mathfunc::max {*}$xs] - [tcl::mathfunc::min {*}$xs]}]
  set height [expr {[tcl::mathfunc::max {*}$ys] - [tcl::mathfunc::min {*}$ys]}]
  if {[llength $pins] <= 8 && $width + $height <= $span} {
    return [list $pins]
  }
  set index [expr {$height > $width ? 1 : 0}]
  set points [lsort -real -index $index $points]
  set cut 1
  set widest -1.0
  for {set i 1} {$i < [llength $points]} {incr i} {
    set gap [expr {[lindex $points $i $index] - [lindex $points $i-1 $index]}]
    if {$gap > $widest} {
      set widest $gap
      set cut $i
    }
  }
  set sorted [lmap point $points {lindex $point 2}]
  return [concat [clock_near_groups [lrange $sorted 0 $cut-1] $span] [clock_near_groups [lrange $sorted $cut end] $span]]
}

# Collect the nets of a tree, through buffers and clock gates
proc clock_tree_nets {net} {
  set nets [list $net]
  foreach pin [$net getITerms] {
    if {[$pin isOutputSignal]} {
      continue
    }
    set inst [$pin getInst]
    set output [$inst findITerm X]
    if {$output eq "NULL"} {
      set output [$inst findITerm GCLK]
    }
    if {$output ne "NULL" && [$output getNet] ne "NULL" && ([clock_is_buffer $inst] || [[$pin getMTerm] getName] eq "CLK")} {
      set nets [concat $nets [clock_tree_nets [$output getNet]]]
    }
  }
  return $nets
}

# The AHB tree is left as built. Its sinks lie within 80 by 300 um and saw
# at most 67 ps, while group buffers there raised its skew from 0.07 to
# 0.16 ns in trial clk-s2, since the balance does not cover it.
proc clock_split_far {} {
  set roots [lmap inst [dict values $::clock_tree_roots] {[$inst findITerm X] getNet}]
  set nets {}
  foreach root $roots {
    set nets [concat $nets [clock_tree_nets $root]]
  }
  set count 0
  foreach net $nets {
    set driver [$net getFirstOutput]
    if {$driver eq "NULL"} {
      continue
    }
    lassign [clock_pin_xy $driver] driver_x driver_y
    set loads {}
    set far 0
    foreach pin [$net getITerms] {
      if {[$pin isOutputSignal]} {
        continue
      }
      set inst [$pin getInst]
      if {[clock_is_buffer $inst] && [clock_memory_load [[$inst findITerm X] getNet]] eq ""} {
        continue
      }
      lappend loads $pin
      lassign [clock_pin_xy $pin] x y
      if {abs($x - $driver_x) + abs($y - $driver_y) > $::clock_reach} {
        set far 1
      }
    }
    if {!$far} {
      continue
    }
    set added 0
    foreach group [clock_near_groups $loads $::clock_group_span] {
      set reach 0.0
      set sum_x 0.0
      set sum_y 0.0
      foreach pin $group {
        lassign [clock_pin_xy $pin] x y
        set reach [expr {max($reach, abs($x - $driver_x) + abs($y - $driver_y))}]
        set sum_x [expr {$sum_x + $x}]
        set sum_y [expr {$sum_y + $y}]
      }
      if {$reach <= $::clock_reach} {
        continue
      }
      set x [expr {$sum_x / [llength $group]}]
      set y [expr {$sum_y / [llength $group]}]

      # Add repeaters on the way to the group
      set length [expr {abs($x - $driver_x) + abs($y - $driver_y)}]
      set repeaters [expr {max(0, int(ceil($length / $::clock_repeater_step)) - 1)}]
      set driven $net
      for {set stage 1} {$stage <= $repeaters} {incr stage} {
        set fraction [expr {double($stage) / ($repeaters + 1)}]
        set driven [clock_buffer "clock_reach_${count}_r$stage" sg13g2_buf_16 $driven \
          [expr {$driver_x + $fraction * ($x - $driver_x)}] [expr {$driver_y + $fraction * ($y - $driver_y)}]]
      }
      set driven [clock_buffer "clock_reach_$count" sg13g2_buf_8 $driven $x $y]
      foreach pin $group {
        $pin disconnect
        $pin connect $driven
      }
      incr count
      incr added
    }
    if {$added} {
      puts [format "clock: %s reached %d loads from %s, now %d group buffers" [$net getName] [llength $loads] [[$driver getInst] getName] $added]
    }
  }
  puts "clock: $count group buffers added for distant loads"
}

# Balance the built trees
# The tree builder balances each net on its own. After it, each branch of
# a root (free registers, each clock gate's registers, each memory clock
# pin) is delayed to the latest branch, and then the roots and the
# partition feeds to one common arrival. Delays are measured at the slow
# corner and added as delay cells in front of each branch. The delay cells
# do not give their nominal delays under every load, so the balance runs
# three rounds: after two, the clk_core branches still spread from 2.26 to
# 2.80 ns in a trial on the placement of run top-c2-route4. The common
# arrival is fixed in the first round, and the later rounds only raise the
# branches still short of it. A cell that overshoots would otherwise set
# a later target for every other branch: the target rose from 2.957 to
# 3.021 ns over three rounds on the placement of run top-c8-route.
proc clock_arrival {pin clock} {
  sta::find_timing
  set vertex [lindex [$pin vertices] 0]
  set times {}
  foreach side {min max} {
    set paths [$vertex path_iterator rise $side]
    while {[$paths has_next]} {
      set path [$paths next]
      if {[regexp {^\S+ (\S+) \S+ (\S+) \^ \(clock prop} [$path tag] -> corner name] && $corner eq "slow" && $name eq $clock} {
        lappend times [expr {1e9 * ([$path arrival] - [[sta::find_clock $clock] time rise])}]
      }
    }
    $paths finish
  }
  if {![llength $times]} {
    return ""
  }
  return [expr {([tcl::mathfunc::min {*}$times] + [tcl::mathfunc::max {*}$times]) / 2}]
}

# Arrival at the first load of a driver's net
proc clock_load_arrival {driver clock} {
  foreach pin [[$driver getNet] getITerms] {
    if {![$pin isOutputSignal]} {
      return [clock_arrival [clock_sta_pin $pin] $clock]
    }
  }
  return ""
}

proc clock_sta_pin {iterm} {
  return [sta::find_pin "[[$iterm getInst] getName]/[[$iterm getMTerm] getName]"]
}

proc clock_is_buffer {inst} {
  return [regexp {^sg13g2_(buf|dlygate)} [[$inst getMaster] getName]]
}

# Collect the branches below a net
# Each branch is {pad_pins sink_pins}; free registers come as the largest
# subtrees that hold nothing else.
proc clock_branches {net} {
  set free_pins {}
  set free_sinks {}
  set branches {}
  set pure 1
  if {$net eq "NULL"} {
    return [list 1 [list {} {}] {}]
  }
  foreach pin [$net getITerms] {
    if {[$pin isOutputSignal]} {
      continue
    }
    set inst [$pin getInst]
    if {[clock_is_buffer $inst] && [clock_memory_load [[$inst findITerm X] getNet]] ne ""} {
      # A buffer in front of one memory pin is a branch of its own, so that
      # the registers beside it stay free
      lappend branches [list [list $pin] [list [clock_memory_load [[$inst findITerm X] getNet]]]]
      continue
    }
    if {[clock_is_buffer $inst]} {
      lassign [clock_branches [[$inst findITerm X] getNet]] below_pure below_free below_branches
      set branches [concat $branches $below_branches]
      if {$below_pure && ![llength [lindex $below_free 1]]} {
        continue
      }
      if {$below_pure} {
        lappend free_pins $pin
        set free_sinks [concat $free_sinks [lindex $below_free 1]]
      } else {
        set pure 0
        if {[llength $below_free]} {
          lappend branches [list [lindex $below_free 0] [lindex $below_free 1]]
        }
      }
    } elseif {[$inst findITerm GCLK] ne "NULL"} {
      set pure 0
      lassign [clock_branches [[$inst findITerm GCLK] getNet]] below_pure below_free below_branches
      lappend branches [list [list $pin] [lindex $below_free 1]]
      set branches [concat $branches $below_branches]
    } elseif {[[$inst getMaster] isBlock]} {
      set pure 0
      lappend branches [list [list $pin] [list $pin]]
    } else {
      lappend free_pins $pin
      lappend free_sinks $pin
    }
  }
  return [list $pure [list $free_pins $free_sinks] $branches]
}

# Find the memory pin that is a net's only load, if it has one
proc clock_memory_load {net} {
  if {$net eq "NULL"} {
    return ""
  }
  set loads {}
  foreach pin [$net getITerms] {
    if {![$pin isOutputSignal]} {
      lappend loads $pin
    }
  }
  if {[llength $loads] != 1} {
    return ""
  }
  set master [[[lindex $loads 0] getInst] getMaster]
  if {[$master isBlock] && [$master getName] ne "rdr_head"} {
    return [lindex $loads 0]
  }
  return ""
}

# Tell whether a branch is a memory pin behind its own buffer
proc clock_memory_branch {branch} {
  set pins [lindex $branch 0]
  if {[llength $pins] != 1} {
    return 0
  }
  set output [[[lindex $pins 0] getInst] findITerm X]
  return [expr {$output ne "NULL" && [clock_memory_load [$output getNet]] ne ""}]
}

# Mean arrival over a branch's sinks
proc clock_branch_arrival {sinks clock} {
  sta::find_timing
  set sum 0.0
  set count 0
  foreach pin $sinks {
    set time [clock_arrival [clock_sta_pin $pin] $clock]
    if {$time ne ""} {
      set sum [expr {$sum + $time}]
      incr count
    }
  }
  return [expr {$count ? $sum / $count : ""}]
}

# Put a chain of delay cells in front of a pin
# The cells are taken longest first while they fit in the delay asked for.
# They stand at the pin, which for a memory lies far from its corner.
set ::clock_delay_cells {sg13g2_dlygate4sd3_1 0.72 sg13g2_dlygate4sd2_1 0.42 sg13g2_dlygate4sd1_1 0.34 sg13g2_buf_2 0.16}
set ::clock_pads 0
proc clock_pad {pin delay} {
  lassign [clock_pin_xy $pin] x y
  set load [clock_sta_pin $pin]
  set added 0.0
  while {$delay - $added > 0.1} {
    foreach {master cell_delay} $::clock_delay_cells {
      if {$cell_delay <= $delay - $added + 0.02} {
        break
      }
    }
    insert_buffer -buffer_cell $master -load_pins [list $load] -location [list $x $y] -buffer_name "clock_pad_$::clock_pads"
    incr ::clock_pads
    set added [expr {$added + $cell_delay}]
  }
}

proc clock_balance {} {
  clock_join_clones
  clock_split_fanout
  clock_attach_memories
  set_propagated_clock [all_clocks]
  estimate_parasitics -placement
  clock_attach_far_gates
  clock_split_far
  estimate_parasitics -placement
  set internal [clock_partition_insertion]
  set common ""
  foreach round {1 2 3} {
    # Balance the branches of each top root
    set root_arrivals {}
    dict for {clock root} $::clock_tree_roots {
      lassign [clock_branches [[$root findITerm X] getNet]] pure free branches
      if {[llength [lindex $free 0]]} {
        lappend branches $free
      }
      set times {}
      set measured {}
      foreach branch $branches {
        set time [clock_branch_arrival [lindex $branch 1] $clock]
        if {$time ne ""} {
          lappend measured $branch
          lappend times $time
        }
      }
      set branches $measured
      set target [tcl::mathfunc::max {*}$times]
      if {$common ne ""} {
        set target $common
      }
      set memory_branches {}
      foreach branch $branches time $times {
        if {[clock_memory_branch $branch]} {
          lappend memory_branches $branch
          continue
        }
        foreach pin [lindex $branch 0] {
          clock_pad $pin [expr {$target - $time}]
        }
      }

      # Measure the memory branches again after the others
      # A memory buffer hangs inside the free registers' tree, so the delay
      # just put in front of those registers reaches it too. Padded from
      # the first measurement, the memory pins of run top-c9 arrived 0.25
      # to 0.6 ns after the registers.
      estimate_parasitics -placement
      foreach branch $memory_branches {
        set time [clock_branch_arrival [lindex $branch 1] $clock]
        clock_pad [lindex $branch 0 0] [expr {$target - $time}]
      }
      dict set root_arrivals $clock $target
      puts [format "clock: round %d, %s top branches %d, latest %.3f ns, earliest %.3f ns" $round $clock [llength $branches] $target [tcl::mathfunc::min {*}$times]]
    }
    estimate_parasitics -placement

    # Find the partition pins' arrival and the common target
    # The partition's divided pins take one arrival, so that the middle of
    # its clk_div2 and clk_div4 sinks meets the top's.
    set pin_arrivals {}
    dict for {clock root} $::clock_feed_roots {
      if {$clock eq "scan_clk"} {
        continue
      }
      set pins [clock_feed_pins $root]
      dict set pin_arrivals $clock [clock_branch_arrival $pins $clock]
    }
    set offset [expr {([dict get $internal clk_div2] + [dict get $internal clk_div4]) / 2}]
    set target [tcl::mathfunc::max {*}[dict values $root_arrivals] [expr {[tcl::mathfunc::max {*}[dict values $pin_arrivals]] + $offset}]]
    if {$common eq ""} {
      set common $target
    }
    set target $common
    dict for {clock time} $root_arrivals {
      clock_pad [[dict get $::clock_tree_roots $clock] findITerm A] [expr {$target - $time}]
    }
    dict for {clock time} $pin_arrivals {
      clock_pad [[dict get $::clock_feed_roots $clock] findITerm A] [expr {$target - $offset - $time}]
    }
    puts [format "clock: round %d, top sinks at %.3f ns, partition pins at %.3f ns" $round $target [expr {$target - $offset}]]
    estimate_parasitics -placement

    # Match the partitions' scan clock pins to their divided pins in shift
    # The flow's constraints stop scan_clk at the divided clocks' muxes, so
    # its arrival at the divided pins is summed from the bypass input, a
    # mux like the core mux, and the divided feed.
    set mux [dict get $::clock_divided_muxes clk_div2]
    set bypass [clock_arrival [clock_sta_pin [$mux findITerm A1]] scan_clk]
    set core_in [clock_arrival [clock_sta_pin [$::clock_core_mux findITerm A0]] clk_core]
    set core_out [clock_load_arrival [$::clock_core_mux findITerm X] clk_core]
    set divided_out [clock_load_arrival [$mux findITerm X] clk_div2]
    set scan [clock_branch_arrival [clock_feed_pins [dict get $::clock_feed_roots scan_clk]] scan_clk]
    if {"" in [list $bypass $core_in $core_out $divided_out $scan]} {
      puts "clock: round $round, scan_clk feed not matched, arrivals bypass '$bypass' core mux '$core_in' '$core_out' divided root '$divided_out' scan pins '$scan'"
    } else {
      set feed [expr {[dict get $pin_arrivals clk_div2] - $divided_out}]
      set divided [expr {$bypass + $core_out - $core_in + $feed}]
      clock_pad [[dict get $::clock_feed_roots scan_clk] findITerm A] [expr {$divided - $scan}]
      puts [format "clock: round %d, scan_clk at the partitions' divided pins %.3f ns, at their scan pins %.3f ns" $round $divided $scan]
    }
    estimate_parasitics -placement

    # Match the AHB tree to the core tree in the test modes
    # hclk is asynchronous in the functional mode and balanced with no other
    # clock, but in the test modes its mux passes scan_clk, and its
    # registers lie on port paths (hwdata, hrdata, hresetn) that sign-off
    # holds near the mean scan_clk arrival. In run top-c2-route4 they were
    # clocked at 1.46 ns against a mean of 4.09 ns at the slow corner. The
    # delay cells stand on the mux's test input, so the functional hclk
    # tree keeps its insertion. The arrivals are summed from each mux's
    # inputs, as for the partitions' scan pins above.
    set hclk_mux $::clock_hclk_mux
    set hclk_in [clock_arrival [clock_sta_pin [$hclk_mux findITerm A0]] hclk]
    set hclk_sinks [clock_branch_arrival [clock_tree_sinks [[$hclk_mux findITerm X] getNet]] hclk]
    set scan_hclk [clock_arrival [clock_sta_pin [$hclk_mux findITerm A1]] scan_clk]
    set core_in [clock_arrival [clock_sta_pin [$::clock_core_mux findITerm A0]] clk_core]
    set scan_core [clock_arrival [clock_sta_pin [$::clock_core_mux findITerm A1]] scan_clk]
    if {"" in [list $hclk_in $hclk_sinks $scan_hclk $core_in $scan_core]} {
      puts "clock: round $round, AHB tree not matched, arrivals hclk mux '$hclk_in' sinks '$hclk_sinks' scan_clk '$scan_hclk', core mux '$core_in' scan_clk '$scan_core'"
    } else {
      set ahb [expr {$scan_hclk + $hclk_sinks - $hclk_in}]
      set core [expr {$scan_core + $target - $core_in}]
      clock_pad [$hclk_mux findITerm A1] [expr {$core - $ahb}]
      puts [format "clock: round %d, scan_clk at the AHB sinks %.3f ns, at the core sinks %.3f ns" $round $ahb $core]
    }
    estimate_parasitics -placement
  }
  puts "clock: $::clock_pads delay cells added"
}

# Collect every register and memory clock pin below a net
proc clock_tree_sinks {net} {
  lassign [clock_branches $net] pure free branches
  set sinks [lindex $free 1]
  foreach branch $branches {
    set sinks [concat $sinks [lindex $branch 1]]
  }
  return $sinks
}

# Find the partition pins below a feed root
proc clock_feed_pins {root} {
  set pins {}
  foreach pin [[[$root findITerm X] getNet] getITerms] {
    if {[$pin isOutputSignal]} {
      continue
    }
    if {[[[$pin getInst] getMaster] isBlock]} {
      lappend pins $pin
    } else {
      set pins [concat $pins [clock_feed_pins [$pin getInst]]]
    }
  }
  return $pins
}

# Read the partition's own insertion delay from its slow view
# The middle of each clock pin's shortest and longest internal path.
proc clock_partition_insertion {} {
  set found {}
  foreach path $::env(ADDITIONAL_SLOW_LIBS) {
    set file [open $path]
    set text [read $file]
    close $file
    foreach pin {clk_div2 clk_div4} {
      set start [string first "pin(\"$pin\")" $text]
      if {$start < 0} {
        continue
      }
      set body [string range $text $start [expr {$start + 1000}]]
      if {[regexp {min_clock_tree_path;\s+cell_rise\(scalar\) \{\s+values\("([-0-9.]+)"\)} $body -> low] &&
          [regexp {max_clock_tree_path;\s+cell_rise\(scalar\) \{\s+values\("([-0-9.]+)"\)} $body -> high]} {
        dict set found $pin [expr {($low + $high) / 2}]
      }
    }
  }
  puts "clock: partition insertion [dict get $found clk_div2] ns on clk_div2, [dict get $found clk_div4] ns on clk_div4"
  return $found
}

# Let the legalizer reach farther after the hold repair of this stage
source [file join [file dirname [info script]] legalizer_reach.tcl]
