source $::env(FLOW_DIR)/hang_clock_pins.tcl

# Port budgets count from the mean arrival of the built tree, so the SDC is read
# again now that the tree exists.
set ::clock_tree_built 1
read_sdc $::env(FUNC_SDC)
unset_case_analysis [get_ports scan_en]

estimate_parasitics -placement
repair_timing_helper -setup

orfs_write_db $::env(RESULTS_DIR)/4_1_setup.odb

# No hold repair here. Against the register tree's own skew (over 100 ps) it
# took TNS from -69 ns to -10 ns in about 2,500 iterations, then stalled,
# adding buffers and no slack, and neither -max_passes nor -max_iterations
# stopped it. Hold is left to the ECO on the routed database.

detailed_placement
check_placement -verbose
global_connect
