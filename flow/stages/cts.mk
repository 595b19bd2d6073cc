# Port budgets follow the built tree, so timing repair after the tree runs in
# the hook once the SDC has been read again.
export SKIP_CTS_REPAIR_TIMING = 1
export POST_CTS_TCL = $(FLOW_DIR)/hooks/post_cts.tcl
export HOLD_SLACK_MARGIN = 20
export SETUP_SLACK_MARGIN = 0
