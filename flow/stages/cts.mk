# The tree is built of SLVT buffers for the shortest insertion delay. They
# are about a thousand cells, a small part of the SLVT share.
export PRE_CTS_TCL = $(FLOW_DIR)/hooks/pre_cts.tcl
export CTS_BUF_LIST = BUFx4_ASAP7_75t_SL BUFx8_ASAP7_75t_SL BUFx12_ASAP7_75t_SL
# The root, trunk and delay buffers are BUFx12 (BUFx8 by default), which
# brings the median arrival at the sinks 11 ps earlier. CTS_ARGS replaces the
# stock flags, so they are repeated.
export CTS_ARGS = -sink_clustering_enable -repair_clock_nets -buf_list {$(CTS_BUF_LIST)} -root_buf BUFx12_ASAP7_75t_SL

# Port budgets follow the built tree, so timing repair after the tree runs in
# the hook once the SDC has been read again.
export SKIP_CTS_REPAIR_TIMING = 1
export POST_CTS_TCL = $(FLOW_DIR)/hooks/post_cts.tcl
# Hold margins by class of endpoint (flow/hooks/hold_repair.tcl), each the
# largest hold slack that the route and extraction took, at FF, from an
# endpoint of that class that the released block's tree or global route had
# left within 10 ps of its 20 ps margin, rounded up to the picosecond
# (runs/scan_restitch.rst): scan hops whose leaves meet within two levels of
# the tree 6.8 ps, further apart 16.9 ps, functional paths 12.4 ps.
export HOLD_SLACK_MARGIN = 7
export HOLD_MARGIN_FAR = 17
export HOLD_MARGIN_FUNC = 13
# Setup is repaired to 40 ps at global route, which extraction has turned
# into about 60 ps at SS. That holds the 55 ps reserve of the round path and
# the GHASH loop, whose worst cell was an INVx1 at 177 ps that the repair left
# alone at +20 ps.
export SETUP_SLACK_MARGIN = 40
