# Global routing setup

# Count port budgets from the built tree
# The flow's copy of the constraints has lost the reference pins, so the
# committed file is read again before the repairs at global route.
set ::clock_tree_built 1
read_sdc $::env(RDR_SDC)

# Put a diode beside the first cell of each input
# The partition's abstract carries no antenna values, so the top's wire on
# an input would reach this gate unseen by either level's repair.
if {[info exists ::env(RDR_INPUT_DIODES)] && $::env(RDR_INPUT_DIODES)} {
  set block [ord::get_db_block]
  set diode [[ord::get_db] findMaster sg13g2_antennanp]
  set count 0
  foreach port [$block getBTerms] {
    if {[$port getIoType] ne "INPUT"} {
      continue
    }
    set net [$port getNet]
    if {$net eq "NULL" || [$net getSigType] ne "SIGNAL"} {
      continue
    }
    foreach pin [$net getITerms] {
      set inst [$pin getInst]
      set cell [odb::dbInst_create $block $diode "input_diode_$count"]
      set location [$inst getLocation]
      $cell setLocation [lindex $location 0] [lindex $location 1]
      $cell setPlacementStatus PLACED
      [$cell findITerm A] connect $net
      incr count
    }
  }
  puts "route: $count input diodes"
  global_connect
  detailed_placement
  check_placement
}
