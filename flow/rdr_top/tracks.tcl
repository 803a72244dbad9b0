# Top routing tracks

# Match the tracks to the cells' pin grid
# The platform's own tracks miss the cell pins, which slows detailed routing.
foreach layer {Metal1 Metal2 Metal3 Metal4 Metal5} {
  make_tracks $layer -x_offset 0.0 -x_pitch 0.48 -y_offset 0.0 -y_pitch 0.42
}

# Space the TopMetal1 tracks at the layer's width plus spacing
# The platform's pitch of 2.28 um is narrower than a 1.64 um line and its
# 1.64 um space, so wires on neighbouring tracks always violate spacing,
# and the global router counted 44% more TopMetal1 tracks than the detailed
# router could fill. Signals cross a memory only on TopMetal1, and in run
# top-c4-route 901 of the 1,471 router violations lay over bank 1.
make_tracks TopMetal1 -x_offset 1.64 -x_pitch 3.28 -y_offset 1.64 -y_pitch 3.28
make_tracks TopMetal2 -x_offset 2.0 -x_pitch 4.0 -y_offset 2.0 -y_pitch 4.0
