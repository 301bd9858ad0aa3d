# The coalescing-disable ECO on the routed database, as far as the global
# route: the routed database and the patched netlist are compared, the
# change that flow/eco/edit.tcl writes as gates is made, the result is
# checked on random patterns and proven equal to the patched netlist at every
# endpoint, and the new cells are placed at the spots that the edit gave
# them, legalized with every other cell locked, and sized.
source flow/eco/netlist.tcl
source flow/eco/compare.tcl
source flow/eco/prove.tcl

proc lap {step} {
    global lap_start
    set now [clock seconds]
    puts "eco: $step took [expr {$now - $lap_start}] s"
    set lap_start $now
}
set lap_start [clock seconds]

foreach library $::env(ECO_LIBS) {
    read_liberty $library
}
read_db $::env(ECO_ODB)
set block [ord::get_db_block]
set db [ord::get_db]
set dbu [$block getDbUnitsPerMicron]
set results $::env(ECO_RESULTS)

# cells of the routed database, to count what the ECO changes
set snapshot [open $results/0_cells.txt w]
foreach inst [$block getInsts] {
    if {[dict get [eco::model [[$inst getMaster] getName]] kind] eq "none"} continue
    lassign [$inst getLocation] x y
    puts $snapshot [list [$inst getName] [[$inst getMaster] getName] $x $y]
}
close $snapshot

# netlists
set old [eco::read_database $block]
set new [eco::read_verilog_netlist $::env(ECO_NETLIST)]
set frozen_src [dict get [eco::read_verilog_netlist $::env(ECO_FROZEN_NETLIST)] src]
puts "eco: routed database [dict size [dict get $old flops]] flops, [dict size [dict get $old gates]] gate outputs"
puts "eco: patched netlist [dict size [dict get $new flops]] flops, [dict size [dict get $new gates]] gate outputs"
lap "reading"

# source lines that the patch leaves in place
set maps {}
foreach path [glob $::env(ECO_FROZEN_SRC)/*.sv] {
    dict set maps [file tail $path] [eco::line_map $path $::env(ECO_SRC)/rtl/[file tail $path]]
}

# Flops are paired by register name, without the cell type that synthesis
# appends (it changes when a patch adds an enable or a reset). The few flops
# that synthesis numbers start from their source line and clock source.
set old_sources [eco::sources $old]
set new_sources [eco::sources $new]
set old_clocks {}
set old_keys {}
dict for {name record} [dict get $old flops] {
    dict set old_clocks $name [eco::clock_source $old $old_sources [lindex $record 1]]
    if {[regexp {^(.*)\$_[A-Z0-9_]+$} $name -> register]} {
        dict set old_keys $name "register $register"
        continue
    }
    set src [expr {[dict exists $frozen_src $name] ? [dict get $frozen_src $name] : "none"}]
    dict set old_keys $name "[eco::source_key $src $maps] [dict get $old_clocks $name]"
}
set new_keys {}
dict for {name record} [dict get $new flops] {
    if {[regexp {^(.*)\$_[A-Z0-9_]+$} $name -> register]} {
        dict set new_keys $name "register $register"
        continue
    }
    set src [expr {[dict exists $new src $name] ? [dict get $new src $name] : "none"}]
    dict set new_keys $name "[eco::source_key $src {}] [eco::clock_source $new $new_sources [lindex $record 1]]"
}

set pairs [eco::match_flops $old $new $old_keys $new_keys]
lassign [eco::changes $old $new $pairs $old_sources $new_sources] changed added removed
puts "eco: [llength $changed] endpoints differ, [llength $added] flops added, [llength $removed] flops removed"
lap "comparison"
source $::env(PLATFORM_DIR)/setRC.tcl
source flow/layer_rc.tcl
set ::clock_tree_built 1
read_sdc constraints/nqe_func.sdc
set_propagated_clock [all_clocks]

# the room kept for the change, east of the MSI-X macros
set msix_east 0
foreach inst [$block getInsts] {
    if {[[$inst getMaster] isBlock] && [string match *u_msix_* [$inst getName]]} {
        set msix_east [expr {max($msix_east, [[$inst getBBox] xMax])}]
    }
}
set room ""
foreach blockage [$block getBlockages] {
    set box [$blockage getBBox]
    if {[$blockage getMaxDensity] > 0 && abs([$box xMin] - $msix_east) <= 2 * $dbu} {
        set room [list [$box xMin] [$box yMin] [$box xMax] [$box yMax]]
    }
}
if {$room eq ""} {
    error "eco: no partial blockage east of the MSI-X macros"
}
lassign $room room_left room_bottom room_right room_top
puts [format "eco: room %.2f %.2f %.2f %.2f um" {*}[lmap value $room { expr {double($value) / $dbu} }]]

# odb handles of the routed database by plain name
set instances {}
foreach inst [$block getInsts] {
    dict set instances [string map {\\ ""} [$inst getName]] $inst
}

set count 0
set sum_x 0
set sum_y 0
dict for {name inst} $instances {
    if {![string match u_coalescer.* $name] || [[$inst getMaster] isBlock]} continue
    lassign [$inst getLocation] x y
    incr count
    incr sum_x $x
    incr sum_y $y
}
if {!$count} {
    error "eco: no cell of the coalescer in the routed database"
}
puts [format "eco: %d named coalescer cells centred at %.1f %.1f um" $count \
    [expr {double($sum_x) / $count / $dbu}] [expr {double($sum_y) / $count / $dbu}]]

# routing layers as the flow sets them
set_routing_layers -signal M2-M7 -clock M4-M7
set_global_routing_layer_adjustment M2-M7 0.25
remove_fillers
if {$::env(ECO_GLOBAL_ROUTE)} {
    global_route -start_incremental
}

set created {}
set touched {}
set orphaned {}

proc new_net {} {
    global block
    set name "eco_net_[incr ::eco::net_count]"
    return [odb::dbNet_create $block $name]
}
set ::eco::net_count 0

proc new_instance {master_name name} {
    global block db created
    set master [$db findMaster $master_name]
    set inst [odb::dbInst_create $block $master $name]
    lappend created $inst
    return $inst
}

proc attach {iterm net} {
    global touched orphaned
    set previous [$iterm getNet]
    if {$previous ne "NULL"} {
        dict set orphaned [$previous getName] 1
        $iterm disconnect
    }
    $iterm connect $net
    dict set touched [$net getName] 1
}

# Scan chains as stitched: from each scan_in port through SI pins and scan
# buffers (hold buffers included) to its scan_out port. The hops of a net are
# the pins on it that lead down the chain: an SI pin, or the input of a buffer
# that carries the chain and nothing else.
proc scan_hops {net} {
    set hops {}
    foreach iterm [$net getITerms] {
        if {[$iterm getIoType] ne "INPUT"} continue
        set inst [$iterm getInst]
        set master [[$inst getMaster] getName]
        if {[string match SDFH* $master] && [[$iterm getMTerm] getName] eq "SI"} {
            lappend hops $iterm
        } elseif {[regexp {^(BUF|HB)} $master] && [[$inst findITerm Y] getNet] ne "NULL" && [scan_only [[$inst findITerm Y] getNet]]} {
            lappend hops $iterm
        }
    }
    return $hops
}

proc scan_only {net} {
    set loads 0
    foreach bterm [$net getBTerms] {
        if {![string match scan_out* [$bterm getName]]} {
            return 0
        }
        incr loads
    }
    foreach iterm [$net getITerms] {
        if {[$iterm getIoType] ne "INPUT"} continue
        set inst [$iterm getInst]
        set master [[$inst getMaster] getName]
        if {[string match SDFH* $master] && [[$iterm getMTerm] getName] eq "SI"} {
            incr loads
        } elseif {[regexp {^(BUF|HB)} $master] && [[$inst findITerm Y] getNet] ne "NULL" && [scan_only [[$inst findITerm Y] getNet]]} {
            incr loads
        } else {
            return 0
        }
    }
    return [expr {$loads > 0}]
}

proc scan_chains {} {
    global block
    set chains {}
    for {set chain 0} {[$block findBTerm "scan_in\[$chain\]"] ne "NULL"} {incr chain} {
        set net [[$block findBTerm "scan_in\[$chain\]"] getNet]
        set flops {}
        while 1 {
            set next {}
            set stack [list $net]
            while {[llength $stack]} {
                set current [lindex $stack end]
                set stack [lrange $stack 0 end-1]
                foreach bterm [$current getBTerms] {
                    if {[string match scan_out* [$bterm getName]]} {
                        lappend next port
                    }
                }
                foreach iterm [$current getITerms] {
                    if {[$iterm getIoType] ne "INPUT"} continue
                    set inst [$iterm getInst]
                    set master [[$inst getMaster] getName]
                    if {[string match SDFH* $master] && [[$iterm getMTerm] getName] eq "SI"} {
                        lappend next $inst
                    } elseif {[regexp {^(BUF|HB)} $master] && [[$inst findITerm Y] getNet] ne "NULL"} {
                        lappend stack [[$inst findITerm Y] getNet]
                    }
                }
            }
            if {[llength $next] != 1} {
                error "eco: scan chain $chain forks or breaks after [llength $flops] flops"
            }
            if {$next eq "port"} break
            lappend flops $next
            if {[llength $flops] > 5000 || [[$next findITerm QN] getNet] eq "NULL"} {
                error "eco: scan chain $chain does not reach its scan_out port"
            }
            set net [[$next findITerm QN] getNet]
        }
        lappend chains $flops
    }
    if {![llength $chains]} {
        error "eco: no scan_in port"
    }
    return $chains
}

set room_x [expr {($room_left + $room_right) / 2}]
set room_y [expr {($room_bottom + $room_top) / 2}]

# Chain lengths count the flops that the patch removes.
set chains [scan_chains]
set removed_names {}
foreach name $removed {
    dict set removed_names $name 1
}
set lengths {}
foreach flops $chains {
    set count 0
    foreach inst $flops {
        if {![dict exists $removed_names [string map {\\ ""} [$inst getName]]]} {
            incr count
        }
    }
    lappend lengths $count
}
puts "eco: scan chains before the patch: [lmap flops $chains {llength $flops}] flops"

# Clock leaves: the nets that drive clock pins of flops, by clock source,
# with their pin count.
set leaves {}
dict for {old_name old_source} $old_clocks {
    set net [[[dict get $instances $old_name] findITerm CLK] getNet]
    if {$net eq "NULL" || [dict exists $leaves $old_source [$net getName]]} continue
    dict set leaves $old_source [$net getName] [llength [$net getITerms]]
}

# New flops with their scan twin; the edit gives each its clock leaf, scan
# input and scan enable.
set new_flops {}
foreach name $added {
    lassign [dict get $new flops $name] master clock ends outs
    if {[regexp {^DFFHQNx([0-9])_ASAP7_75t_(\w+)$} $master -> drive vt]} {
        set master SDFHx${drive}_ASAP7_75t_$vt
    }
    # a new register keeps its name, which the ECO's sign-off lists; a
    # numbered one could meet an old number, so it takes a prefix
    set inst_name [string map {\[ \\[ \] \\]} $name]
    if {[regexp {^_\d+_$} $name] || [$block findInst $inst_name] ne "NULL"} {
        set inst_name eco$name
    }
    set inst [new_instance $master $inst_name]
    foreach pin [dict keys $outs] {
        attach [$inst findITerm $pin] [new_net]
    }
    if {[$inst findITerm SI] eq "NULL"} {
        error "eco: new flop $name ($master) has no scan input"
    }
    if {[[$inst findITerm QN] getNet] eq "NULL"} {
        attach [$inst findITerm QN] [new_net]
    }
    dict set new_flops $name $inst
}

if {[catch {source flow/eco/edit.tcl} message]} {
    puts $::errorInfo
    error "eco: the edit failed: $message"
}

# Removed flops leave the chain: what follows one on the chain takes its scan input.
set deleted 0
set deleted_names {}
foreach name $removed {
    set inst [dict get $instances $name]
    set output [[$inst findITerm QN] getNet]
    set input [expr {[$inst findITerm SI] eq "NULL" ? "NULL" : [[$inst findITerm SI] getNet]}]
    if {$output ne "NULL" && $input ne "NULL"} {
        foreach iterm [scan_hops $output] {
            attach $iterm $input
        }
    }
    foreach iterm [$inst getITerms] {
        set net [$iterm getNet]
        if {$net ne "NULL" && [$net getSigType] ni {POWER GROUND}} {
            dict set orphaned [$net getName] 1
        }
    }
    lappend deleted_names $name
    odb::dbInst_destroy $inst
    incr deleted
}

# dead gates, from the nets that lost a load
set work [dict keys $orphaned]
while {[llength $work]} {
    set name [lindex $work end]
    set work [lrange $work 0 end-1]
    set net [$block findNet $name]
    if {$net eq "NULL" || [llength [$net getBTerms]]} continue
    set drivers {}
    set loads 0
    foreach iterm [$net getITerms] {
        if {[$iterm getIoType] eq "OUTPUT"} {
            lappend drivers [$iterm getInst]
        } else {
            incr loads
        }
    }
    if {$loads} continue
    foreach inst $drivers {
        if {[dict get [eco::model [[$inst getMaster] getName]] kind] ne "gate"} continue
        set live 0
        foreach iterm [$inst getITerms] {
            if {[$iterm getIoType] ne "OUTPUT" || [$iterm getNet] eq "NULL"} continue
            foreach load [[$iterm getNet] getITerms] {
                if {[$load getIoType] ne "OUTPUT"} {
                    set live 1
                }
            }
            if {[llength [[$iterm getNet] getBTerms]]} {
                set live 1
            }
        }
        if {$live} continue
        foreach iterm [$inst getITerms] {
            set input [$iterm getNet]
            if {$input ne "NULL" && [$iterm getIoType] ne "OUTPUT" && [$input getSigType] ni {POWER GROUND}} {
                lappend work [$input getName]
            }
        }
        # a copy that ends up without loads goes too, but was never in the start database
        if {$inst in $created} {
            set created [lsearch -all -inline -not -exact $created $inst]
        } else {
            lappend deleted_names [string map {\\ ""} [$inst getName]]
        }
        odb::dbInst_destroy $inst
        incr deleted
    }
    if {[llength [$net getITerms]] == 0} {
        dict unset touched $name
        odb::dbNet_destroy $net
    }
}
puts "eco: [llength $created] cells added ([dict size $new_flops] of them new flops), $deleted cells removed"
lap "netlist edit"

set lengths [lmap flops [scan_chains] {llength $flops}]
puts "eco: scan chains after the patch: $lengths flops"
if {[tcl::mathfunc::max {*}$lengths] - [tcl::mathfunc::min {*}$lengths] > 1} {
    error "eco: scan chains differ by more than one flop"
}

# The ECO's sign-off includes this list: its frozen check counts every removed
# cell, and every added flop on the clock tree, unless named.
set file [open $results/1_patch_frozen.toml w]
puts $file "# written by flow/eco/patch.tcl for [file tail $::env(ECO_ODB)]: the new flops and the cells that the patch removed"
puts $file "\[frozen\]"
puts $file "except = \["
foreach inst [dict values $new_flops] {
    puts $file "    \"[string map {\\ ""} [$inst getName]]\","
}
foreach name $deleted_names {
    puts $file "    \"$name\","
}
puts $file "\]"
close $file
puts "eco: [dict size $new_flops] new flops and [llength $deleted_names] removed cells listed in 1_patch_frozen.toml"

# the patched database against the patched netlist, with fresh patterns
set verify_pairs $pairs
dict for {name inst} $new_flops {
    dict set verify_pairs $name [string map {\\ ""} [$inst getName]]
}
set patched [eco::read_database $block]
set ::eco::anchors {}
lassign [eco::changes $patched $new $verify_pairs [eco::sources $patched] $new_sources] left extra missing
if {[llength $left] || [llength $extra] || [llength $missing]} {
    foreach change $left {
        puts "eco: differs at $change"
    }
    error "eco: the patched database differs from the patched netlist at [llength $left] endpoints;\
        [llength $extra] flops only in the database, [llength $missing] only in the netlist"
}
puts "eco: the patched database matches the patched netlist at every endpoint on fresh patterns"
lap "check"

# The same formally (flow/eco/prove.tcl); an endpoint not proven equal, or
# undecided, fails the patch.
set differs [eco::prove $patched $new $verify_pairs $results/prove $::env(ECO_PROVE_CONFLICTS)]
lap "proof"
if {[llength $differs]} {
    foreach change $differs {
        puts "eco: not proven at $change"
    }
    error "eco: the patched database is not proven equal to the patched netlist at [llength $differs] endpoints"
}
puts "eco: the patched database is proven equal to the patched netlist at every endpoint"


set row [lindex [$block getRows] 0]
set row_height [[$row getSite] getHeight]
set site_width [[$row getSite] getWidth]
lassign [$row getOrigin] origin_x origin_y
# each new cell starts at the spot that the edit gave it, on a site
set core_area [$block getCoreArea]
foreach inst $created {
    if {![dict exists $edit_spots $inst]} {
        error "eco: the edit gave [$inst getName] no spot"
    }
    lassign [dict get $edit_spots $inst] x y
    set x [expr {min(max($x, [$core_area xMin]), [$core_area xMax] - [[$inst getMaster] getWidth])}]
    set y [expr {min(max($y, [$core_area yMin]), [$core_area yMax] - $row_height)}]
    set x [expr {$origin_x + (($x - $origin_x) / $site_width) * $site_width}]
    set y [expr {$origin_y + (($y - $origin_y) / $row_height) * $row_height}]
    $inst setLocation $x $y
    $inst setPlacementStatus PLACED
}

# the new cells are legalized with every other cell locked, so that nothing
# else moves
proc legalize_new_cells {} {
    global block created
    if {![llength $created]} return
    set is_created {}
    foreach inst $created {
        dict set is_created $inst 1
    }
    set locked {}
    foreach inst [$block getInsts] {
        if {[$inst getPlacementStatus] eq "PLACED" && ![dict exists $is_created $inst]} {
            $inst setPlacementStatus LOCKED
            lappend locked $inst
        }
    }
    detailed_placement
    foreach inst $locked {
        $inst setPlacementStatus PLACED
    }
}
legalize_new_cells

# The new cells alone are sized (drive and threshold voltage) by the resizer
# on the placement estimate, with every other cell held; nothing is
# buffered. The sized cells are legalized again.
if {$::env(ECO_SIZE) && [llength $created]} {
    set is_created {}
    foreach inst $created {
        dict set is_created $inst 1
    }
    set held {}
    foreach inst [$block getInsts] {
        if {![dict exists $is_created $inst] && ![$inst isDoNotTouch]} {
            $inst setDoNotTouch 1
            lappend held $inst
        }
    }
    set_dont_use $::env(ECO_DONT_USE)
    estimate_parasitics -placement
    puts [format "eco: setup %.1f ps, TNS %.1f ps at SS on the placement estimate before sizing" [worst_slack -max] [total_negative_slack -max]]
    repair_timing -setup -skip_buffering -skip_gate_cloning -skip_pin_swap -skip_buffer_removal -setup_margin 0
    puts [format "eco: setup %.1f ps, TNS %.1f ps, hold %.1f ps at SS on the placement estimate after sizing" \
        [worst_slack -max] [total_negative_slack -max] [worst_slack -min]]
    foreach inst $held {
        $inst setDoNotTouch 0
    }
    legalize_new_cells
    lap "sizing"
}

set outside 0
foreach inst $created {
    set box [$inst getBBox]
    if {[$box xMin] < $room_left || [$box xMax] > $room_right || [$box yMin] < $room_bottom || [$box yMax] > $room_top} {
        incr outside
    }
    foreach iterm [$inst getITerms] {
        if {[$iterm getNet] ne "NULL" && [[$iterm getNet] getSigType] ni {POWER GROUND}} {
            dict set touched [[$iterm getNet] getName] 1
        }
    }
}
puts "eco: $outside of [llength $created] new cells lie outside the room"

# Wires of every net whose pins changed or moved go; the router connects them again.
set stripped 0
foreach name [dict keys $touched] {
    set net [$block findNet $name]
    if {$net eq "NULL"} continue
    set wire [$net getWire]
    if {$wire ne "NULL"} {
        odb::dbWire_destroy $wire
        incr stripped
    }
}
puts "eco: wires of $stripped nets removed, [dict size $touched] nets to route"
puts [eco::count_line [eco::count_changes $block $results/0_cells.txt]]
lap "placement"
if {$::env(ECO_GLOBAL_ROUTE)} {
    global_route -end_incremental
    lap "global route"
}

write_db $results/1_patch.odb
