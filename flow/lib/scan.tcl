# Scan chains

# Order registers in rows of one band height, west to east and back
proc rdr_serpentine {insts band} {
  set keyed {}
  foreach inst $insts {
    lassign [$inst getLocation] x y
    set row [expr {int([rdr_um $y] / $band)}]
    set along [expr {$row % 2 ? -$x : $x}]
    lappend keyed [list $row $along $inst]
  }
  set ordered {}
  foreach entry [lsort -integer -index 0 [lsort -integer -index 1 $keyed]] {
    lappend ordered [lindex $entry 2]
  }
  return $ordered
}

# Give an output pin a net, creating one if it drives nothing yet
proc rdr_output_net {inst pin} {
  set iterm [$inst findITerm $pin]
  set net [$iterm getNet]
  if {$net eq "NULL"} {
    set net [odb::dbNet_create [ord::get_db_block] "[$inst getName]_$pin"]
    $iterm connect $net
  }
  return $net
}

# Add a lockup latch after the last register of one clock tree
# The latch is open while that tree's clock is low, so the next tree's
# register samples a value that changed half a period earlier.
proc rdr_lockup_latch {from name} {
  set block [ord::get_db_block]
  set db [ord::get_db]
  lassign [$from getLocation] x y

  set latch [odb::dbInst_create $block [$db findMaster sg13g2_dllrq_1] $name]
  set tie [odb::dbInst_create $block [$db findMaster sg13g2_tiehi] ${name}_tie]
  foreach inst [list $latch $tie] {
    $inst setLocation $x $y
    $inst setPlacementStatus PLACED
  }

  set high [odb::dbNet_create $block ${name}_high]
  [$tie findITerm L_HI] connect $high
  [$latch findITerm RESET_B] connect $high
  [$latch findITerm GATE_N] connect [[$from findITerm CLK] getNet]
  [$latch findITerm D] connect [rdr_output_net $from Q]
  return [rdr_output_net $latch Q]
}

# Drive an output port from a net, removing the tie cell that held it
proc rdr_drive_port {port net} {
  set bterm [[ord::get_db_block] findBTerm $port]
  set old [$bterm getNet]
  if {$old ne "NULL"} {
    $bterm disconnect
    set drivers {}
    set loads 0
    foreach iterm [$old getITerms] {
      if {[$iterm isOutputSignal]} {
        lappend drivers [$iterm getInst]
      } else {
        incr loads
      }
    }
    if {$loads == 0 && [llength [$old getBTerms]] == 0} {
      foreach inst $drivers {
        if {[string match sg13g2_tie* [[$inst getMaster] getName]]} {
          odb::dbInst_destroy $inst
        }
      }
      odb::dbNet_destroy $old
    }
  }
  $bterm connect $net
}

# Stitch the scan registers into chains
# Registers are grouped by the functional clock that the timer sees at
# them, in the order given, laid out in a serpentine by location inside
# each tree, and cut into chains of equal length on scan_in[first] onward.
# A lockup latch joins two trees inside a chain. No chain ends on a
# synchroniser, so that its first stage never drives a scan output.
# Excluded scan registers get their scan pins tied low.
proc rdr_stitch_chains {count first trees band exclude} {
  set block [ord::get_db_block]
  set scan_enable [[$block findBTerm scan_en] getNet]

  # Collect the scan registers of each tree
  set tree_of {}
  foreach tree $trees {
    set members($tree) {}
    foreach cell [all_registers -clock $tree -edge_triggered -cells] {
      set inst [sta::sta_to_db_inst $cell]
      if {[$inst findITerm SCD] eq "NULL" || [dict exists $tree_of [$inst getName]]} {
        continue
      }
      set skip 0
      foreach pattern $exclude {
        if {[string match $pattern [$inst getName]]} {
          set skip 1
        }
      }
      if {!$skip} {
        dict set tree_of [$inst getName] $tree
        lappend members($tree) $inst
      }
    }
  }

  # Tie the scan pins of every other scan register low
  set low ""
  foreach inst [$block getInsts] {
    if {[$inst findITerm SCD] eq "NULL" || [dict exists $tree_of [$inst getName]]} {
      continue
    }
    if {$low eq ""} {
      set tie [odb::dbInst_create $block [[ord::get_db] findMaster sg13g2_tielo] scan_unused_tie]
      $tie setLocation {*}[$inst getLocation]
      $tie setPlacementStatus PLACED
      set low [odb::dbNet_create $block scan_unused_low]
      [$tie findITerm L_LO] connect $low
    }
    [$inst findITerm SCE] connect $low
    [$inst findITerm SCD] connect $low
    puts "scan: [$inst getName] left out of the chains"
  }

  # Lay each tree out and join the trees in order
  set ordered {}
  foreach tree $trees {
    puts "scan: $tree has [llength $members($tree)] registers"
    lappend ordered {*}[rdr_serpentine $members($tree) $band]
  }

  # Cut the chains and stitch them
  set total [llength $ordered]
  set latches 0
  for {set chain 0} {$chain < $count} {incr chain} {
    set links [lrange $ordered [expr {$chain * $total / $count}] [expr {($chain + 1) * $total / $count - 1}]]
    set port [expr {$first + $chain}]

    # Move a register that is no synchroniser to the end
    set tail [lindex $links end]
    if {[string match *sync* [$tail getName]]} {
      for {set index [expr {[llength $links] - 2}]} {$index >= 0} {incr index -1} {
        set candidate [lindex $links $index]
        set same [expr {[dict get $tree_of [$candidate getName]] eq [dict get $tree_of [$tail getName]]}]
        if {$same && ![string match *sync* [$candidate getName]]} {
          set links [concat [lreplace $links $index $index] [list $candidate]]
          break
        }
      }
    }

    set previous ""
    set feed [[$block findBTerm "scan_in\[$port\]"] getNet]
    foreach inst $links {
      [$inst findITerm SCE] connect $scan_enable
      if {$previous ne ""} {
        if {[dict get $tree_of [$previous getName]] ne [dict get $tree_of [$inst getName]]} {
          set feed [rdr_lockup_latch $previous "scan_lockup_${port}_$latches"]
          incr latches
        } else {
          set feed [rdr_output_net $previous Q]
        }
      }
      [$inst findITerm SCD] connect $feed
      set previous $inst
    }
    rdr_drive_port "scan_out\[$port\]" [rdr_output_net $previous Q]
    puts "scan: chain $port has [llength $links] registers, from [[lindex $links 0] getName] to [$previous getName]"
  }
  puts "scan: $latches lockup latches"
}
