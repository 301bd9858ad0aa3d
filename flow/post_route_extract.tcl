# Extraction of a routed database into a SPEF, in a session that writes no
# database: extract_parasitics reorders the wires it reads, which can change
# their shapes (OpenROAD issue 11471), so the repair reads the SPEF instead.
source $::env(FLOW_DIR)/post_route_common.tcl

post_route_load $::env(POST_ROUTE_ODB)
define_process_corner -ext_model_index 0 X
extract_parasitics -ext_model_file $::env(RCX_RULES)
write_spef $::env(POST_ROUTE_SPEF)
# Timed straight after the extraction, r16's first route read 75.6 ps of
# setup at SS, where the written SPEF read back in the repair session gave
# -67.6 ps (the cause was not traced).
# The figures are therefore taken from the SPEF read back.
read_spef $::env(POST_ROUTE_SPEF)
post_route_figures $::env(POST_ROUTE_LABEL)
report_checks -path_delay max -digits 1 -format full_clock_expanded
report_checks -path_delay min -digits 1 -format full_clock_expanded
report_check_types -max_slew -max_capacitance -violators -digits 1
