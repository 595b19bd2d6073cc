# The outline, macro places and pins are derived in the hooks, and pins are
# placed with the floorplan, which keeps the io placement step from moving them.
export PRE_FLOORPLAN_TCL = $(FLOW_DIR)/hooks/outline.tcl
export FOOTPRINT_TCL = $(FLOW_DIR)/hooks/pins.tcl
export POST_FLOORPLAN_TCL = $(FLOW_DIR)/hooks/scan_swap.tcl
export TARGET_UTILIZATION = 54
export MACRO_CHANNEL = 10
export MACRO_PLACEMENT_TCL = $(FLOW_DIR)/hooks/macros.tcl
export MACRO_ROWS_HALO_X = 1
export MACRO_ROWS_HALO_Y = 1
export PDN_TCL = $(FLOW_DIR)/hooks/pdn.tcl

# routing layers
export MIN_ROUTING_LAYER = M2
export MAX_ROUTING_LAYER = M7
