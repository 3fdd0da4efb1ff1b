# sf_slice layout settings

# Clock tree
# LVT buffers only, since RVT at SS spends the slice's whole insertion budget. The SRAM clock pins are held
# back while the tree is built and hung on it afterwards. The tree's nets take the default rule, since the
# doubled spacing of the gated roots crowds the mouth of channel B, where detailed routing then leaves its
# last markers.
export CTS_ARGS = -sink_clustering_enable -repair_clock_nets -sink_clustering_size 20 \
	-sink_clustering_max_diameter 25 -root_buf BUFx12_ASAP7_75t_L \
	-buf_list {BUFx4_ASAP7_75t_L BUFx8_ASAP7_75t_L BUFx12_ASAP7_75t_L} -apply_ndr none
export PRE_CTS_TCL = $(SLICE_FLOW)/clock.tcl

# Repair after the tree
# The repair runs in POST_CTS_TCL, once the port budgets have been read against the built tree.
export SKIP_CTS_REPAIR_TIMING = 1
export POST_CTS_TCL = $(PROJECT_ROOT)/flow/clock_repair.tcl
export CONSTRAINTS_SDC = $(SDC_FILE)
# Hold is repaired before routing to a margin above the post-route ECO's 10 ps, so that the many short
# scan links get their delay cells while routing is still cheap. A margin of 5 ps leaves hundreds of hold
# buffers, mostly on scan links, to the ECO and makes its full route far slower.
export HOLD_SLACK_MARGIN = 12
export CTS_REPAIR_PASSES = 150
export TNS_END_PERCENT = 10
export SKIP_REPORT_METRICS = 1

# Routing
export PRE_GLOBAL_ROUTE_TCL = $(PROJECT_ROOT)/flow/route_layers.tcl
# The clock trunk is routed alone on its own layers ahead of the detailed route (flow/trunk_route.tcl);
# 0 leaves it to the detailed route.
export TRUNK_ROUTE = 1
