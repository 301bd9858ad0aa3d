# Shared by the post-route stage (flow/post_route_*.tcl): the routed design
# with the functional constraints as the flow repairs them, and its figures.

source $::env(SCRIPTS_DIR)/load.tcl

proc post_route_load {odb} {
  load_design $odb 5_route.sdc
  # Port budgets follow the built tree, and shift paths stay timed with
  # scan_en free, as in post_cts.tcl.
  set ::clock_tree_built 1
  read_sdc $::env(FUNC_SDC)
  unset_case_analysis [get_ports scan_en]
  set_propagated_clock [all_clocks]
  source $::env(FLOW_DIR)/layer_rc.tcl
}

# Worst slack and violation counts over both corners, one line for the log
# and the run records. The fanout count is left out: its check crashed here
# (sta::CheckFanouts, signal 11), and the libraries set no fanout limit.
proc post_route_figures {label} {
  set setup [worst_slack -max]
  set hold [worst_slack -min]
  set tns [total_negative_slack -max]
  set hold_tns [total_negative_slack -min]
  set setup_count [sta::endpoint_violation_count max]
  set hold_count [sta::endpoint_violation_count min]
  puts [format "post_route: %s setup %.1f ps TNS %.1f ps on %d endpoints, hold %.1f ps TNS %.1f ps on %d endpoints, slew %d, cap %d" \
    $label $setup $tns $setup_count $hold $hold_tns $hold_count \
    [sta::max_slew_violation_count] [sta::max_capacitance_violation_count]]
}
