# routing
export MIN_ROUTING_LAYER = M2
export MAX_ROUTING_LAYER = M7
# The flow's repair after global routing reruns the hold repair that stalls
# against the register tree's skew, so it is left out until the tree is
# rebuilt. Timing after routing is read from sign-off.
export SKIP_INCREMENTAL_REPAIR = 1
# a bound on the detailed router's repair passes; markers left after them are
# read from sign-off
export DETAILED_ROUTE_END_ITERATION = 20

# finishing
export PRE_FINAL_REPORT_TCL = $(FLOW_DIR)/layer_rc.tcl
# The fakeram macros have abstracts only: their cells stay empty in the GDS and
# are black boxes to the layout checks.
export GDS_ALLOW_EMPTY = fakeram7_.*
