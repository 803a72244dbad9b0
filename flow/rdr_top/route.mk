# Top rdr_top routing setup

include $(dir $(DESIGN_CONFIG))config.mk

# Global route
# The hook reads the committed constraints again before the repairs.
export PRE_GLOBAL_ROUTE_TCL = $(LIB_DIR)/pre_route.tcl

# Fill without decap cells
export FILL_CELLS = sg13g2_fill_1 sg13g2_fill_2
