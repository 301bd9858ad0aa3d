source flow/eco/netlist.tcl

foreach library $::env(ECO_LIBS) {
    read_liberty $library
}
read_db $::env(ECO_REPORT_ODB)
set block [ord::get_db_block]
set corner $::env(ECO_CORNER)
set stage $::env(ECO_STAGE)

# A routed database is extracted as in the flow's final report. One without
# signal wires (4_cts.odb) is timed on the placement estimate and writes no SPEF.
source $::env(PLATFORM_DIR)/setRC.tcl
source flow/layer_rc.tcl
if {[eco::routed $block]} {
    define_process_corner -ext_model_index 0 X
    extract_parasitics -ext_model_file $::env(PLATFORM_DIR)/rcx_patterns.rules
    write_spef $::env(ECO_SPEF)
    read_spef $::env(ECO_SPEF)
    puts "eco: parasitics $stage $corner extracted from the routed wires"
} else {
    puts "eco: parasitics $stage $corner estimated from placement, no routed signal wire"
}

set ::clock_tree_built 1
read_sdc constraints/nqe_func.sdc
set_propagated_clock [all_clocks]
if {![eco::routed $block]} {
    estimate_parasitics -placement
}
set setup [worst_slack -max]
set hold [worst_slack -min]
set tns [total_negative_slack -max]
puts [format "eco: slack %s %s setup %.1f ps, TNS %.1f ps, hold %.1f ps" $stage $corner $setup $tns $hold]
report_checks -path_delay max -digits 1
report_checks -path_delay min -digits 1

# cells against the routed database the ECO started from
if {[info exists ::env(ECO_SNAPSHOT)]} {
    puts [eco::count_line [eco::count_changes $block $::env(ECO_SNAPSHOT)]]
}
