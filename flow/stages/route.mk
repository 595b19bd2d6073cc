# global route
export GLOBAL_ROUTE_ARGS = -congestion_iterations 30 -congestion_report_iter_step 5 -verbose
export POST_GLOBAL_ROUTE_TCL = $(FLOW_DIR)/hooks/groute_report.tcl
