# sf_top layout settings

# Clock tree
# The trunk to the slices and the spine of the top's register branch are built by their own script.
# The tree builder fans out only the eight register taps and cfg_clk, from the nets that the script
# names in CTS_ARGS.
export CTS_ARGS = -sink_clustering_enable -repair_clock_nets -sink_clustering_size 20 \
	-sink_clustering_max_diameter 25 -root_buf BUFx12_ASAP7_75t_L \
	-buf_list {BUFx4_ASAP7_75t_L BUFx8_ASAP7_75t_L BUFx12_ASAP7_75t_L}
export PRE_CTS_TCL = $(TOP_FLOW)/clock.tcl

# Repair after the tree
export SKIP_CTS_REPAIR_TIMING = 1
# The register taps are matched and the branch lengthened to meet the slices' registers, then the shared
# repair runs.
export POST_CTS_TCL = $(TOP_FLOW)/clock_balance.tcl
export SLICE_CLOCK_INSERTION_FILE = $(SLICE_VIEWS)/6_final_clock_insertion.txt
export CONSTRAINTS_SDC = $(SDC_FILE)
# Hold is repaired before routing to a margin above the post-route ECO's 10 ps, so that the many short
# scan links get their delay cells while routing is still cheap. A margin of 5 ps leaves hundreds of hold
# buffers, mostly on scan links, to the ECO and makes its full route far slower.
export HOLD_SLACK_MARGIN = 12
export CTS_REPAIR_PASSES = 150
export TNS_END_PERCENT = 10
export SKIP_REPORT_METRICS = 1

# Routing
# The same set-up runs again before detailed routing, where it sets the range back to M7.
export PRE_GLOBAL_ROUTE_TCL = $(PROJECT_ROOT)/flow/route_layers.tcl
export PRE_DETAIL_ROUTE_TCL = $(PROJECT_ROOT)/flow/route_layers.tcl
# The clock trunk is routed alone on its own layers ahead of the detailed route (flow/trunk_route.tcl);
# 0 leaves it to the detailed route. At the top the trunk route on M6 and M7 with M2 to M5 blocked does not
# end clean, mostly for shorts on M6, where the slices' abstracts block M6 over their whole area. The top's
# trunk is therefore routed with the signals.
export TRUNK_ROUTE = 0

# Final layout
# The slices' own GDS is merged into the top's, so that the decks see every shape.
export ADDITIONAL_GDS = $(SLICE_VIEWS)/6_final.gds
