# Place each bank's read register at its memory's data output pins

# The bank port registers the memory's read data next to the pins, and
# the memory's clock-to-output takes most of that core cycle. Global
# placement pulled these registers towards their readers instead: in run
# top-c5-route some of bank 3's stood 2 mm from their bank. Here each
# register that a memory data output drives is put just outside the
# memory's edge in front of that pin, and detailed placement legalizes it
# there.
set block [ord::get_db_block]
set dbu [$block getDbUnitsPerMicron]
set read_offset [expr {round(4.0 * $dbu)}]

set moved 0
foreach memory [$block getInsts] {
  if {![[$memory getMaster] isBlock] || [[$memory getMaster] getName] eq "rdr_head"} {
    continue
  }
  set outline [$memory getBBox]
  foreach iterm [$memory getITerms] {
    if {![string match "A_DOUT*" [[$iterm getMTerm] getName]] || [$iterm getNet] eq "NULL"} {
      continue
    }
    set pin [$iterm getBBox]
    set x [expr {([$pin xMin] + [$pin xMax]) / 2}]
    set pin_y [expr {([$pin yMin] + [$pin yMax]) / 2}]
    # Put the register beyond the nearer of the memory's south and north edges
    if {$pin_y - [$outline yMin] < [$outline yMax] - $pin_y} {
      set y [expr {[$outline yMin] - $read_offset}]
    } else {
      set y [expr {[$outline yMax] + $read_offset}]
    }
    foreach load [[$iterm getNet] getITerms] {
      set register [$load getInst]
      if {[$load isInputSignal] && [[$register getMaster] isSequential]} {
        $register setLocation $x $y
        incr moved
      }
    }
  }
}
puts "place: $moved read registers put at their memories' data output pins"
