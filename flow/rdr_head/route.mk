# Partition rdr_head routing setup

include $(dir $(DESIGN_CONFIG))config.mk

# Global route
# The hook reads the committed constraints again and puts diodes on the
# inputs, which the top's wires reach through the abstract unseen.
export PRE_GLOBAL_ROUTE_TCL = $(LIB_DIR)/pre_route.tcl
export RDR_INPUT_DIODES = 1

# Fill without decap cells
# Filler goes in after the antenna repair that follows detailed routing,
# which needs free sites beside the failing gates for its diodes.
export FILL_CELLS = sg13g2_fill_1 sg13g2_fill_2
