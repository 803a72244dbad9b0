# Antenna diodes at the partition edges

# The partition's abstract carries no antenna values, so each level's
# repair sees only its own part of a net that crosses the partition edge.
# The top's wire on an input reaches gates inside the partition, and the
# partition's wire on an output adds to the top gates that it drives. Put a
# diode beside each partition input pin and beside each of those gates.
set block [ord::get_db_block]
set diode [[ord::get_db] findMaster sg13g2_antennanp]

# Find the partitions
set partitions {}
foreach inst [$block getInsts] {
  if {[[$inst getMaster] getName] eq "rdr_head"} {
    lappend partitions $inst
  }
}
puts "antennas: partitions [lmap inst $partitions {$inst getName}]"

# Place one diode on a net, its lower left corner near a point
# Detailed placement moves it to the nearest free site afterwards. The
# flow sources this file inside a procedure, so every value is passed in.
proc rdr_add_diode {block diode name net x y} {
  if {[$block findInst $name] ne "NULL"} {
    return 0
  }
  set core [$block getCoreArea]
  set x [expr {max([$core xMin], min($x, [$core xMax] - [$diode getWidth]))}]
  set y [expr {max([$core yMin], min($y, [$core yMax] - [$diode getHeight]))}]
  set cell [odb::dbInst_create $block $diode $name]
  $cell setLocation $x $y
  $cell setPlacementStatus PLACED
  [$cell findITerm A] connect $net
  return 1
}

# Name a diode after the pin that it serves
# Escapes and the dollar signs of synthesized register names are left
# out: the timer stopped with a syntax error (STA-1670) on a SPEF whose
# diode names carried "\_" and "\$" (trial top-c12d).
proc rdr_diode_name {inst pin} {
  return "antenna_[string map {/ _ [ _ ] _ . _ \\ {} $ _} "[$inst getName]_$pin"]"
}

# Find the point just outside a partition edge next to one of its pins
# A pin on the south edge, where the partition meets the core edge, gets
# its diode in the nearer side channel instead.
proc rdr_outside_point {block diode inst iterm} {
  set core [$block getCoreArea]
  set diode_width [$diode getWidth]
  set diode_height [$diode getHeight]
  set box [$inst getBBox]
  set pin [$iterm getBBox]
  set x [expr {([$pin xMin] + [$pin xMax]) / 2}]
  set y [expr {([$pin yMin] + [$pin yMax]) / 2}]
  set distances [list \
    [expr {[$box yMax] - $y}] top \
    [expr {$y - [$box yMin]}] bottom \
    [expr {$x - [$box xMin]}] left \
    [expr {[$box xMax] - $x}] right]
  set side [lindex [lsort -integer -stride 2 -index 0 $distances] 1]
  if {$side eq "bottom" && [$box yMin] - $diode_height < [$core yMin]} {
    set side [expr {$x - [$box xMin] < [$box xMax] - $x ? "left" : "right"}]
  }
  switch $side {
    top {
      return [list $x [$box yMax]]
    }
    bottom {
      return [list $x [expr {[$box yMin] - $diode_height}]]
    }
    left {
      return [list [expr {[$box xMin] - $diode_width}] $y]
    }
    right {
      return [list [$box xMax] $y]
    }
  }
}

# Add the diodes
set inputs 0
set gates 0
set unloaded 0
foreach inst $partitions {
  foreach iterm [$inst getITerms] {
    set net [$iterm getNet]
    if {$net eq "NULL" || [$net getSigType] ni {SIGNAL CLOCK RESET SCAN}} {
      continue
    }
    set pin [[$iterm getMTerm] getName]

    # Protect each input pin on the partition edge
    if {[$iterm isInputSignal]} {
      lassign [rdr_outside_point $block $diode $inst $iterm] x y
      incr inputs [rdr_add_diode $block $diode [rdr_diode_name $inst $pin] $net $x $y]
      continue
    }

    # Protect each top gate on an output net
    if {[$iterm isOutputSignal]} {
      set sinks 0
      foreach load [$net getITerms] {
        if {![$load isInputSignal]} {
          continue
        }
        set load_inst [$load getInst]
        if {[[$load_inst getMaster] getType] eq "CORE_ANTENNACELL" || [[$load_inst getMaster] isBlock]} {
          continue
        }
        set box [$load getBBox]
        set name [rdr_diode_name $load_inst [[$load getMTerm] getName]]
        incr gates [rdr_add_diode $block $diode $name $net [$box xMin] [$box yMin]]
        incr sinks
      }
      if {$sinks == 0} {
        incr unloaded
      }
    }
  }
}
puts "antennas: $inputs diodes at partition inputs, $gates at gates that partitions drive"
puts "antennas: $unloaded partition outputs drive no top gate"

# Join the diodes to the supplies and legalise
global_connect
detailed_placement
check_placement -verbose
