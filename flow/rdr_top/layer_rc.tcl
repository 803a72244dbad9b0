# Top layer figures for the estimates before routing

# Start from the platform's figures
source $::env(PLATFORM_DIR)/setRC.tcl

# Take each layer's capacitance from the top's own extraction
# A least-squares fit of each net's extracted wire capacitance to its
# routed length on each layer (3,688 signal nets of top-c12-eco, median
# error 8.7%; scripts/analysis/fit_layer_capacitance.py) gave 0.176,
# 0.200, 0.204 and 0.222 fF per um on Metal2 to Metal5, against the
# platform's 0.169, 0.183, 0.166 and 0.086. With the platform's Metal5
# figure the repairs before routing saw up to half of the routed loads:
# on top-c12-eco the worst endpoint timed -0.165 ns on its global routes
# and -2.084 ns on its routed wires. The resistances stay the platform's.
set_layer_rc -layer Metal2 -resistance 2.53519E-03 -capacitance 1.76E-04
set_layer_rc -layer Metal3 -resistance 1.54329E-03 -capacitance 2.00E-04
set_layer_rc -layer Metal4 -resistance 6.31424E-04 -capacitance 2.04E-04
set_layer_rc -layer Metal5 -resistance 6.84051E-04 -capacitance 2.22E-04

# Estimate unrouted signal wires at the mean of the layers
# Weighted by each layer's share of top-c12-eco's routed wire (Metal2 1,190
# mm, Metal3 2,672, Metal4 1,120, Metal5 2,377), the fitted figures give
# 0.204 fF per um, against the platform's 0.173.
set_wire_rc -signal -resistance 2.07259E-03 -capacitance 2.04E-04
