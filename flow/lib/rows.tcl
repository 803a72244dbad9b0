# Standard cell rows

# Cut the rows under every macro and 10 um around it
# This keeps cells clear of the macros' pin edges and leaves the channels
# next to them for their pin wiring.
cut_rows -halo_width_x 10 -halo_width_y 10
