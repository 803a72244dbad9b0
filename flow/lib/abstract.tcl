# Timing view and abstract of a hardened block

# Read one corner only
# With several corners loaded, every view gets the slow corner's clock
# arrival and clock-to-output, which hides hold at the top.
read_db $::env(RDR_ODB)
foreach view $::env(RDR_LIBS) {
  read_liberty $view
}
source $::env(FLOW_HOME)/platforms/ihp-sg13g2/setRC.tcl

# Time the built tree with the flow's constraints
set ::clock_tree_built 1
read_sdc $::env(RDR_SDC)
estimate_parasitics -placement

# Leave the port drivers out of the view
# The top drives each pin with its own cells, and a driver here would be
# counted into every arc a second time.
set_drive 0 [all_inputs]
set_clock_latency -source 0 [all_clocks]

write_timing_model -library_name $::env(RDR_BLOCK)_$::env(RDR_CORNER) $::env(RDR_VIEW)
if {[info exists ::env(RDR_LEF)]} {
  write_abstract_lef -bloat_occupied_layers $::env(RDR_LEF)
}
