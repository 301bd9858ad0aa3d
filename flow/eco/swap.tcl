# Threshold-voltage swaps on the routed ECO database, on its own extraction
# at SS, since the patch's placement estimate does not read the routed wires.
# Cells on failing paths take their SLVT twin, whose cell has the same
# outline and pins, so that no wire changes: the ECO's own cells first, since
# they count as added already, then combinational cells of the frozen
# database, as long as the cells changed in all stay below ECO_CHANGE_PCT_MAX
# percent of the database's cells. The frozen cells of each round are the
# cells of the worst path, then those that the most failing endpoints' worst
# paths run through. Sequential and clock cells stay. The chosen masters go
# to 2_swap.txt for flow/eco/apply.tcl.
source flow/eco/netlist.tcl

foreach library $::env(ECO_LIBS) {
    read_liberty $library
}
set results $::env(ECO_RESULTS)
read_db $results/6_final.odb
set block [ord::get_db_block]
set db [ord::get_db]
set original {}
foreach inst [$block getInsts] {
    dict set original [$inst getName] [[$inst getMaster] getName]
}

source $::env(PLATFORM_DIR)/setRC.tcl
source flow/layer_rc.tcl
define_process_corner -ext_model_index 0 X
extract_parasitics -ext_model_file $::env(PLATFORM_DIR)/rcx_patterns.rules
# the timer reads the extraction only from a SPEF
write_spef $results/2_swap_ss.spef
read_spef $results/2_swap_ss.spef
set ::clock_tree_built 1
read_sdc constraints/nqe_func.sdc
set_propagated_clock [all_clocks]

set before {}
set file [open $results/0_cells.txt]
while {[gets $file line] >= 0} {
    dict set before [lindex $line 0] [lindex $line 1]
}
close $file
lassign [eco::count_changes $block $results/0_cells.txt] added removed resized moved total
set budget [expr {int(floor($::env(ECO_CHANGE_PCT_MAX) / 100.0 * $total)) - ($added + $removed + $resized + $moved)}]
puts [format "eco: swap: setup %.1f ps, TNS %.1f ps, hold %.1f ps at SS on the extraction; %d frozen cells may still change" \
    [worst_slack -max] [total_negative_slack -max] [worst_slack -min] $budget]

# the SLVT twin of a combinational cell off the clock network, or ""
proc slvt_twin {inst} {
    global db
    set master_name [[$inst getMaster] getName]
    if {[dict get [eco::model $master_name] kind] ne "gate"} {
        return ""
    }
    if {![regsub {_ASAP7_75t_(R|L)$} $master_name {_ASAP7_75t_SL} twin_name]} {
        return ""
    }
    foreach pattern $::env(ECO_DONT_USE) {
        if {[string match $pattern $twin_name]} {
            return ""
        }
    }
    foreach iterm [$inst getITerms] {
        if {[$iterm getNet] ne "NULL" && [[$iterm getNet] getSigType] eq "CLOCK"} {
            return ""
        }
    }
    set twin [$db findMaster $twin_name]
    return [expr {$twin eq "NULL" ? "" : $twin}]
}

set new_swaps 0
set frozen_swaps 0
for {set round 1} {$round <= $::env(ECO_SWAP_ROUNDS) && [worst_slack -max] < 0} {incr round} {
    set new_cells {}
    set frozen_cells {}
    set frozen_paths {}
    set worst_cells {}
    set worst_slack_seen 1e30
    foreach path_end [find_timing_paths -path_delay max -group_path_count 100000 -endpoint_path_count 1 -slack_max 0] {
        set path_cells {}
        foreach pin [[$path_end path] pins] {
            set inst [sta::sta_to_db_inst [lindex [get_cells -of_objects $pin] 0]]
            if {$inst eq "NULL"} continue
            set twin [slvt_twin $inst]
            if {$twin eq ""} continue
            set name [$inst getName]
            if {![dict exists $before $name]} {
                dict set new_cells $inst $twin
            } elseif {[dict get $before $name] eq [[$inst getMaster] getName] && ![dict exists $path_cells $inst]} {
                dict set path_cells $inst $twin
            }
        }
        dict for {inst twin} $path_cells {
            dict set frozen_cells $inst $twin
            dict incr frozen_paths $inst
        }
        if {[$path_end slack] < $worst_slack_seen} {
            set worst_slack_seen [$path_end slack]
            set worst_cells [dict keys $path_cells]
        }
    }
    # the worst path's cells, then by the failing endpoints that run through them
    set ranked [lsort -integer -decreasing -index 1 [lmap inst [dict keys $frozen_cells] {
        list $inst [dict get $frozen_paths $inst]
    }]]
    set order $worst_cells
    foreach entry $ranked {
        if {[lindex $entry 0] ni $worst_cells} {
            lappend order [lindex $entry 0]
        }
    }
    set count 0
    dict for {inst twin} $new_cells {
        $inst swapMaster $twin
        incr new_swaps
        incr count
    }
    # a batch of frozen cells a round
    set batch 0
    foreach inst $order {
        if {$budget <= 0 || $batch >= $::env(ECO_SWAP_BATCH)} break
        $inst swapMaster [dict get $frozen_cells $inst]
        incr frozen_swaps
        incr budget -1
        incr batch
        incr count
    }
    puts [format "eco: swap round %d: %d new and %d frozen cells to SLVT, setup %.1f ps, TNS %.1f ps" \
        $round [dict size $new_cells] $batch [worst_slack -max] [total_negative_slack -max]]
    if {!$count} break
}
puts [format "eco: swap: %d new and %d frozen cells to SLVT; setup %.1f ps, TNS %.1f ps, hold %.1f ps at SS" \
    $new_swaps $frozen_swaps [worst_slack -max] [total_negative_slack -max] [worst_slack -min]]
puts [eco::count_line [eco::count_changes $block $results/0_cells.txt]]
report_checks -path_delay max -digits 1

# The extraction re-encodes the database's wires without the router's patch
# shapes, so no database is written here: the masters chosen go to
# 2_swap.txt, and flow/eco/apply.tcl sets them on the routed database as
# read.
set file [open $results/2_swap.txt w]
foreach inst [$block getInsts] {
    set name [$inst getName]
    if {[dict exists $original $name] && [dict get $original $name] ne [[$inst getMaster] getName]} {
        puts $file "$name [[$inst getMaster] getName]"
    }
}
close $file
