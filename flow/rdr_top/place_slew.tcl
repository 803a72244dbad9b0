# Data slew limit for placement repair

# Limit slew on every net before the first repair
# The kit's own limit lets a small gate drive a long wire across the die
# with two nanoseconds of slew. A limit near a tenth of the core period
# makes the repair buffer or size such nets. It binds the flow only; the
# sign-off constraints keep the kit's limits.
set_max_transition 0.8 [current_design]

# Take out the placement guides of global placement
# The detailed placer treats a partial blockage as a full one and would
# not legalize the cells that global placement left beside the partition
# row.
foreach blockage [[ord::get_db_block] getBlockages] {
  if {[$blockage getMaxDensity] > 0.0 && [$blockage getMaxDensity] < 100.0} {
    puts "place: removed the [format %.0f [$blockage getMaxDensity]]% blockage at [[$blockage getBBox] xMin] [[$blockage getBBox] yMin]"
    odb::dbBlockage_destroy $blockage
  }
}
