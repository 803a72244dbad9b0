# Worst slack of each clock at one corner

# Read the block at the corner
read_db $::env(RDR_ODB)
foreach view $::env(RDR_LIBS) {
  read_liberty $view
}
source $::env(FLOW_HOME)/platforms/ihp-sg13g2/setRC.tcl
if {[info exists ::env(RDR_TREE_BUILT)]} {
  set ::clock_tree_built 1
}
read_sdc $::env(RDR_SDC)
estimate_parasitics -placement

# Print each path group's worst setup and hold slack
foreach group [sta::path_group_names] {
  set line [format "timing: %-6s %-8s %-13s" $::env(RDR_CORNER) $::env(RDR_MODE) $group]
  foreach side {max min} {
    set paths [find_timing_paths -path_group $group -path_delay $side -group_path_count 1]
    if {[llength $paths]} {
      append line [format "  %s %8.3f" [expr {$side eq "max" ? "setup" : "hold"}] [sta::time_sta_ui [[lindex $paths 0] slack]]]
    }
  }
  puts $line
}
