# Sets the cell masters that flow/eco/swap.tcl chose on its own extraction
# on the routed ECO database as read, and writes the database, netlist and
# DEF as 6_final. OpenRCX's extraction re-encodes the database's wires
# without the router's patch shapes, so no database is written from a
# session that extracted. ECO_APPLY_LIST names the list (instance and master
# a line); a master must keep the cell's outline.
source flow/eco/netlist.tcl

set results $::env(ECO_RESULTS)
read_db $results/6_final.odb
set block [ord::get_db_block]
set db [ord::get_db]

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

set changed {}
foreach change $changes {
    lassign $change name master_name
    set inst [$block findInst $name]
    set master [$db findMaster $master_name]
    if {$inst eq "NULL" || $master eq "NULL"} {
        error "eco: apply: no instance $name or no master $master_name"
    }
    if {[$master getWidth] != [[$inst getMaster] getWidth] || [$master getHeight] != [[$inst getMaster] getHeight]} {
        error "eco: apply: $name to $master_name changes its outline"
    }
    $inst swapMaster $master
    lappend changed $inst
}
puts "eco: apply: [llength $changed] cells take the masters of $::env(ECO_APPLY_LIST)"
puts [eco::count_line [eco::count_changes $block $results/0_cells.txt]]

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
