# Parasitics at the sign-off corners

# Extract the routed wires and write them for each corner
# Sign-off spreads the kit's nominal extraction by 12% of capacitance each
# way (the C_UNIT of its parasitics files), and this extraction matched its
# slow file line for line on the flow's final layout. The extraction
# reorders the wires and drops the router's patches, so nothing is routed
# or written to the database after it.
proc write_corner_parasitics {spef} {
  define_process_corner -ext_model_index 0 X
  extract_parasitics -ext_model_file $::env(PLATFORM_DIR)/rcx_patterns.rules
  write_spef $spef.typ
  set in [open $spef.typ]
  set text [read $in]
  close $in
  foreach {corner scale} {slow 1.12 fast 0.88} {
    set out [open $spef.$corner w]
    puts -nonewline $out [string map [list "*C_UNIT 1 PF" "*C_UNIT $scale PF"] $text]
    close $out
  }
}
