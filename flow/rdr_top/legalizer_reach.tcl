# Legalizer reach for repair buffers at the partitions

# Let the legalizer reach farther after a stage's repairs
# A repair buffer on a net that enters a partition is put where the net
# crosses the partition's outline, and such a buffer lies farther from a
# free row than the legalizer's default reach of 500 sites and 100 rows:
# two buffers of the repair after global routing in the first run, and 35
# hold buffers and 35 antenna diodes on the read channel inputs in run
# top-c6-grt (DPL-0036), where only the channels beside the partitions
# have rows near those pins. In run top-c9-grt two long-wire buffers of
# the repair after global routing found no free site within 1,000 by 600
# um (the legalizer searches a diamond, not the whole rectangle, and the
# rows beside the partitions are full), so the reach is 2,000 by 1,100 um,
# more than a partition's width and height.
if {[info commands rdr_detailed_placement] eq ""} {
  rename detailed_placement rdr_detailed_placement
  proc detailed_placement {args} {
    rdr_detailed_placement -max_displacement {2000 1100} {*}$args
  }
}
