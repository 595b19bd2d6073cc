# Scan chains are stitched by location once the cells are placed.
export POST_GLOBAL_PLACE_TCL = $(FLOW_DIR)/hooks/scan_stitch.tcl
export PLACE_DENSITY = 0.62
export GPL_TIMING_DRIVEN = 0
export GPL_ROUTABILITY_DRIVEN = 1

# design repair
# Global-route estimates gave the long two-pin nets of the round units 13 to
# 28% less wire capacitance than extraction (17.3 against 21.2 fF, 286
# against 351 ps of slew at SS), so every repair_design keeps a quarter of
# the slew and capacitance limits in hand.
export SLEW_MARGIN = 25
export CAP_MARGIN = 25

# timing repair after detailed placement
export PRE_REPAIR_TIMING_POST_PLACE_TCL = $(FLOW_DIR)/hooks/vt_recover.tcl
