# Sets the cell masters that flow/eco/upsize.tcl or flow/eco/swap.tcl chose on
# their own extraction on the routed ECO database as read. OpenRCX's
# extraction re-encodes the database's wires without the router's patch
# shapes, so no database is written from a session that extracted: r26's
# first sign-off of a database so written found 27,236 V1.M2.EN.2 markers
# spread over the whole block, where the frozen database has none.
#
# ECO_APPLY_INPUT names the database, ECO_APPLY_LIST the list (instance and
# master a line). With ECO_APPLY_REROUTE = 1 the cells may change outline:
# fill comes out, the wires of every net on a cell whose outline changed go, their global
# route is repaired, and the result is 2_upsize.odb for flow/eco/route.tcl.
# Otherwise the outline must stay, and the database, netlist and DEF are
# written as 6_final.
source flow/eco/netlist.tcl

set results $::env(ECO_RESULTS)
read_db $results/$::env(ECO_APPLY_INPUT)
set block [ord::get_db_block]
set db [ord::get_db]
set reroute $::env(ECO_APPLY_REROUTE)

set changes {}
set file [open $results/$::env(ECO_APPLY_LIST)]
while {[gets $file line] >= 0} {
    if {[string trim $line] eq ""} continue
    if {[llength $line] != 2} {
        error "eco: apply: unparsed line in $::env(ECO_APPLY_LIST): $line"
    }
    lappend changes $line
}
close $file

if {$reroute} {
    set_routing_layers -signal M2-M7 -clock M4-M7
    set_global_routing_layer_adjustment M2-M7 0.25
    remove_fillers
    global_route -start_incremental
}
set changed {}
set reshaped_cells {}
foreach change $changes {
    lassign $change name master_name
    set inst [$block findInst $name]
    set master [$db findMaster $master_name]
    if {$inst eq "NULL" || $master eq "NULL"} {
        error "eco: apply: no instance $name or no master $master_name"
    }
    if {!$reroute && ([$master getWidth] != [[$inst getMaster] getWidth] || [$master getHeight] != [[$inst getMaster] getHeight])} {
        error "eco: apply: $name to $master_name changes its outline"
    }
    set reshaped [expr {[$master getWidth] != [[$inst getMaster] getWidth]}]
    $inst swapMaster $master
    lappend changed $inst
    if {$reshaped} {
        lappend reshaped_cells $inst
    }
}
puts "eco: apply: [llength $changed] cells take the masters of $::env(ECO_APPLY_LIST)"
puts [eco::count_line [eco::count_changes $block $results/0_cells.txt]]

if {$reroute} {
    # only a cell whose outline changed has new pin shapes to route to; a
    # twin of another threshold voltage keeps its wires
    set stripped 0
    set nets {}
    foreach inst $reshaped_cells {
        foreach iterm [$inst getITerms] {
            set net [$iterm getNet]
            if {$net eq "NULL" || [$net getSigType] in {POWER GROUND} || [dict exists $nets $net]} continue
            dict set nets $net 1
            if {[$net getWire] ne "NULL"} {
                odb::dbWire_destroy [$net getWire]
                incr stripped
            }
        }
    }
    global_route -end_incremental
    puts "eco: apply: wires of $stripped nets removed, global route repaired"
    write_db $results/2_upsize.odb
    exit
}

write_db $results/6_final.odb
set physical {}
foreach lib [$db getLibs] {
    foreach master [$lib getMasters] {
        set signals 0
        foreach mterm [$master getMTerms] {
            if {[$mterm getSigType] ni {POWER GROUND}} {
                incr signals
            }
        }
        if {!$signals} {
            lappend physical [$master getName]
        }
    }
}
write_verilog -remove_cells $physical $results/6_final.v
foreach obstruction [$block getObstructions] {
    odb::dbObstruction_destroy $obstruction
}
write_def $results/6_final.def
