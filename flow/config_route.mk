# The stock metrics reports took eight minutes at global route and are read by
# nothing here.
export SKIP_REPORT_METRICS = 1

# routing
export MIN_ROUTING_LAYER = M2
export MAX_ROUTING_LAYER = M7
# The flow's own repair after global routing ends in an unbounded hold
# repair, so it is left out and post_grt.tcl repairs slew and setup instead.
export SKIP_INCREMENTAL_REPAIR = 1
export PRE_GLOBAL_ROUTE_TCL = $(FLOW_DIR)/pre_grt.tcl
export POST_GLOBAL_ROUTE_TCL = $(FLOW_DIR)/post_grt.tcl
# The flow's detailed route gives only the wires that the first closure round
# extracts, so it stops early: a bound of 1 runs passes 0 and 1 (21 minutes
# at 12 threads in r20, 8,999 markers left). The closure rounds route with the
# full bound of 20 passes, which also clears those markers.
export DETAILED_ROUTE_END_ITERATION = 1
export POST_ROUTE_END_ITERATION = 20

# finishing
export PRE_FINAL_REPORT_TCL = $(FLOW_DIR)/layer_rc.tcl
# The fakeram macros have abstracts only: their cells stay empty in the GDS and
# are black boxes to the layout checks.
export GDS_ALLOW_EMPTY = fakeram7_.*
