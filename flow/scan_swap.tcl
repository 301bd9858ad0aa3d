set block [ord::get_db_block]
set scan_enable [[$block findBTerm scan_en] getNet]

# Every flop takes its scan twin, except the two flops of reset_sync that have an
# asynchronous clear. The twin has two more pins, so odb can't swap the master in
# place and a new instance takes the old one's name and nets. SI stays open until
# the chains are stitched after placement.
set swapped 0
set kept 0
foreach inst [$block getInsts] {
    set master [[$inst getMaster] getName]
    if {![regexp {^(DFF|ASYNC_DFF|SDF|DHL|DLL)} $master]} continue
    if {[regexp {^DFFHQNx([0-9])_ASAP7_75t_(\w+)$} $master -> drive vt]} {
        set twin [[ord::get_db] findMaster SDFHx${drive}_ASAP7_75t_$vt]
        set name [$inst getName]
        $inst rename "${name}_plain"
        set scan [odb::dbInst_create $block $twin $name]
        foreach pin {CLK D QN} {
            set net [[$inst findITerm $pin] getNet]
            if {$net ne "NULL"} {
                [$scan findITerm $pin] connect $net
            }
        }
        [$scan findITerm SE] connect $scan_enable
        odb::dbInst_destroy $inst
        incr swapped
    } elseif {[string match DFFASRHQN* $master] && [string match *u_reset_sync* [$inst getName]]} {
        incr kept
    } else {
        error "scan_swap.tcl: [$inst getName] ($master) has no scan twin"
    }
}
puts "scan: $swapped flops swapped to scan flops, $kept reset synchronizer flops left out"

# The functional SDC holds scan_en at 0. The flow leaves it free so that the shift
# paths get their hold repair; the shift mode times them at 10 ns.
unset_case_analysis [get_ports scan_en]
