# Scan chains are stitched by location once the cells are placed.
export POST_GLOBAL_PLACE_TCL = $(FLOW_DIR)/hooks/scan_stitch.tcl
export PLACE_DENSITY = 0.62
export GPL_TIMING_DRIVEN = 0
export GPL_ROUTABILITY_DRIVEN = 1

# timing repair after detailed placement
export PRE_REPAIR_TIMING_POST_PLACE_TCL = $(FLOW_DIR)/hooks/vt_recover.tcl
