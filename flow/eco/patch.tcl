source flow/eco/netlist.tcl
source flow/eco/compare.tcl
source flow/eco/prove.tcl
source flow/eco/place.tcl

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
# With ECO_EDIT set, the change is the gates that script writes, and no
# search runs; the proof below holds it to the patched netlist as well.
set edit_mode [expr {[info exists ::env(ECO_EDIT)] && $::env(ECO_EDIT) ne ""}]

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

# Patterns on which an earlier attempt's proof found the patch wrong
# (flow/eco/counterexample.py); every comparison below draws them.
if {[file exists $results/1_patch_patterns.txt]} {
    puts "eco: [eco::force_patterns $results/1_patch_patterns.txt] bits of earlier counterexamples drawn"
}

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
if {$edit_mode} {
    set substitutions {}
    set remaining {}
} else {
    # Timing windows of the routed nets at SS on the functional constraints: the
    # worst arrival at each driver, and the required time that its worst setup
    # slack leaves. The substitution search reads them from dicts, since a timing
    # query per candidate was far too slow (19 substitutions in 13 minutes).
    if {[eco::routed $block]} {
        if {![file exists $::env(ECO_INPUT_SPEF)]} {
            error "eco: no SPEF $::env(ECO_INPUT_SPEF) for the routed database"
        }
        read_spef $::env(ECO_INPUT_SPEF)
        puts "eco: timing windows on $::env(ECO_INPUT_SPEF)"
    } else {
        estimate_parasitics -placement
        puts "eco: timing windows on the placement estimate"
    }
    puts [format "eco: setup %.1f ps, TNS %.1f ps at SS before the patch" [worst_slack -max] [total_negative_slack -max]]

    set odb_names {}
    foreach net [$block getNets] {
        dict set odb_names [string map {\\ ""} [$net getName]] [$net getName]
    }
    set port_nets {}
    foreach bterm [$block getBTerms] {
        if {[$bterm getIoType] eq "INPUT" && [$bterm getNet] ne "NULL"} {
            dict set port_nets [string map {\\ ""} [[$bterm getNet] getName]] 1
        }
    }

    # Nets driven by a port take the latest arrival and the earliest required
    # time of their loads.
    set ::eco::arrival {}
    set ::eco::required {}
    foreach pin [get_pins -hierarchical *] {
        set sta_net [$pin net]
        if {$sta_net eq "NULL"} continue
        set name [get_full_name $sta_net]
        set driver [$pin is_driver]
        if {!$driver && ![dict exists $port_nets $name]} continue
        if {![dict exists $odb_names $name]} continue
        set net [dict get $odb_names $name]
        set rise [sta::pin_property $pin arrival_max_rise]
        set fall [sta::pin_property $pin arrival_max_fall]
        set slack [sta::pin_property $pin slack_max]
        set times {}
        foreach time [list $rise $fall] {
            if {[string is double -strict $time] && abs($time) < 1e20} {
                lappend times $time
            }
        }
        if {![llength $times]} continue
        set time [tcl::mathfunc::max {*}$times]
        if {!$driver && [dict exists $::eco::arrival $net]} {
            set time [expr {max($time, [dict get $::eco::arrival $net])}]
        }
        dict set ::eco::arrival $net $time
        if {[string is double -strict $slack] && abs($slack) < 1e20} {
            set due [expr {$time + $slack}]
            if {!$driver && [dict exists $::eco::required $net]} {
                set due [expr {min($due, [dict get $::eco::required $net])}]
            }
            dict set ::eco::required $net $due
        }
    }

    # a new flop's output arrives at the median clock-to-Q arrival of the flops
    set flop_times {}
    dict for {name record} [dict get $old flops] {
        foreach net [dict values [lindex $record 3]] {
            if {[dict exists $::eco::arrival $net]} {
                lappend flop_times [dict get $::eco::arrival $net]
            }
        }
    }
    if {![llength $flop_times]} {
        error "eco: no arrival at any flop output"
    }
    set ::eco::clock_to_q [lindex [lsort -real $flop_times] [expr {[llength $flop_times] / 2}]]
    set ::eco::stage [expr {[info exists ::env(ECO_STAGE_PS)] ? $::env(ECO_STAGE_PS) : 30}]
    set ::eco::margin [expr {[info exists ::env(ECO_SETUP_MARGIN_PS)] ? $::env(ECO_SETUP_MARGIN_PS) : 40}]
    set ::eco::bound [expr {[info exists ::env(ECO_TIMING_BOUND)] ? $::env(ECO_TIMING_BOUND) : 0}]
    puts "eco: timing bound [expr {$::eco::bound ? "on" : "off"}]"
    puts [format "eco: timing windows of %d nets, %d with a required time; clock to Q %.1f ps, %s ps a gate, %s ps margin" \
        [dict size $::eco::arrival] [dict size $::eco::required] $::eco::clock_to_q $::eco::stage $::eco::margin]
    lap "timing windows"

    set substitutions [eco::rectify $old $new $pairs $changed $::env(ECO_SEARCH_FLIPS)]
    lap "substitution search"
    # Endpoints that an earlier attempt's check found wrong after a substitution
    # (flow/eco.mk lists them in 1_patch_copy.txt) get a copy of their cone.
    set forced {}
    if {[file exists $results/1_patch_copy.txt]} {
        set file [open $results/1_patch_copy.txt]
        foreach line [split [string trim [read $file]] \n] {
            if {[llength $line]} {
                dict set forced $line 1
            }
        }
        close $file
        puts "eco: [dict size $forced] endpoints copied whole after an earlier check"
    }
    set report [open $results/1_patch_endpoints.txt w]
    set remaining {}
    foreach change $changed {
        lassign $change kind name pin net
        set id [list $kind [expr {$kind eq "flop" ? [dict get $pairs $name] : $name}] $pin]
        if {[dict exists $::eco::mended $id] && ![dict exists $forced [list $kind $name $pin]]} {
            puts $report "$change mended"
        } else {
            puts $report "$change copied"
            lappend remaining $change
        }
    }
    dict for {target substitution} $substitutions {
        puts $report "substitution $target $substitution"
    }
    close $report
}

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

proc distance_to_room {x y} {
    global room_x room_y
    return [expr {abs($x - $room_x) + abs($y - $room_y)}]
}

set room_x [expr {($room_left + $room_right) / 2}]
set room_y [expr {($room_bottom + $room_top) / 2}]

# Chain lengths count the flops that the patch removes. Each new flop goes to
# the shortest chain at that point, so that the chains stay within one flop.
set chains [scan_chains]
set removed_names {}
foreach name $removed {
    dict set removed_names $name 1
}
set lengths {}
set chain_of {}
set index 0
foreach flops $chains {
    set count 0
    foreach inst $flops {
        set name [string map {\\ ""} [$inst getName]]
        dict set chain_of $name $index
        if {![dict exists $removed_names $name]} {
            incr count
        }
    }
    lappend lengths $count
    incr index
}
puts "eco: scan chains before the patch: [lmap flops $chains {llength $flops}] flops"

# the flop of each chain nearest the room whose scan output can take a new flop
set anchors {}
foreach flops $chains {
    set ranked {}
    foreach inst $flops {
        if {[dict exists $removed_names [string map {\\ ""} [$inst getName]]]} continue
        lassign [$inst getLocation] x y
        lappend ranked [list [distance_to_room $x $y] $inst]
    }
    set anchor ""
    foreach entry [lsort -integer -index 0 $ranked] {
        if {[llength [scan_hops [[[lindex $entry 1] findITerm QN] getNet]]] == 1} {
            set anchor [lindex $entry 1]
            break
        }
    }
    if {$anchor eq ""} {
        error "eco: no flop of scan chain [llength $anchors] can take a new flop"
    }
    lappend anchors $anchor
}

# Clock leaves: the nets that drive clock pins of flops, by clock source, with
# their pin count and the distance of their driver from the room.
set leaves {}
dict for {old_name old_source} $old_clocks {
    set net [[[dict get $instances $old_name] findITerm CLK] getNet]
    if {$net eq "NULL" || [dict exists $leaves $old_source [$net getName]]} continue
    set place ""
    foreach iterm [$net getITerms] {
        if {[$iterm getIoType] eq "OUTPUT"} {
            set place [[$iterm getInst] getLocation]
        }
    }
    if {$place eq ""} {
        set place [[dict get $instances $old_name] getLocation]
    }
    dict set leaves $old_source [$net getName] [list [llength [$net getITerms]] [distance_to_room {*}$place]]
}

# New flops of a clock source spread over its leaves nearest the room, one
# on a leaf. A leaf that drives all of them was 161.6 ps of clock slew at TT
# (r19), and two on a leaf of 21 or 22 pins 65.7 ps (r21).
set flops_by_source {}
foreach name $added {
    set source [eco::clock_source $new $new_sources [lindex [dict get $new flops $name] 1]]
    dict lappend flops_by_source $source $name
}
set leaf_of {}
dict for {source names} $flops_by_source {
    if {![dict exists $leaves $source]} {
        error "eco: no flop of the routed database has the clock source $source of [lindex $names 0]"
    }
    set nearest [lrange [lsort -real -index 2 [lmap {leaf record} [dict get $leaves $source] { list $leaf {*}$record }]] 0 [expr {[llength $names] - 1}]]
    if {[llength $nearest] < [llength $names]} {
        error "eco: [llength $names] new flops on $source, which has only [llength $nearest] clock leaves"
    }
    set taken {}
    foreach name $names {
        set best ""
        foreach entry $nearest {
            lassign $entry leaf pins distance
            set count [expr {[dict exists $taken $leaf] ? [dict get $taken $leaf] : 0}]
            if {$count >= 1} continue
            set load [expr {$pins + $count}]
            if {$best eq "" || $load < [lindex $best 1]} {
                set best [list $leaf $load]
            }
        }
        dict incr taken [lindex $best 0]
        dict set leaf_of $name [lindex $best 0]
    }
    dict for {leaf count} $taken {
        if {$edit_mode} break
        set record [dict get $leaves $source $leaf]
        puts [format "eco: clock leaf %s (%d pins, %.1f um from the room) takes %d new flops" \
            $leaf [lindex $record 0] [expr {double([lindex $record 1]) / $dbu}] $count]
    }
}

# new flops with their scan twin, inserted after the anchor of the shortest chain
set flop_outputs {}
dict for {name record} [dict get $new flops] {
    dict for {pin net} [lindex $record 3] {
        dict set flop_outputs $net [list $name $pin]
    }
}
set block_outputs {}
dict for {name record} [dict get $new blocks] {
    dict for {pin net} [lindex $record 2] {
        dict set block_outputs $net [list $name $pin]
    }
}
# The new flops take their scan enable from one buffer in the room, fed from
# the scan enable net of the anchor nearest the room. In r21's ECO each took
# the net of its own anchor, which drew 16 scan enable nets into the room and
# left up to 604 ps of slew at SE pins on them.
if {[llength $added] && !$edit_mode} {
    set ranked [lmap anchor $anchors { list [distance_to_room {*}[$anchor getLocation]] $anchor }]
    set nearest_anchor [lindex [lsort -integer -index 0 $ranked] 0 1]
    set scan_enable_buffer [new_instance $::env(ECO_SCAN_ENABLE_BUFFER) eco_scan_enable_buffer]
    attach [$scan_enable_buffer findITerm A] [[$nearest_anchor findITerm SE] getNet]
    set scan_enable_net [new_net]
    attach [$scan_enable_buffer findITerm Y] $scan_enable_net
    puts "eco: new flops take their scan enable from a $::env(ECO_SCAN_ENABLE_BUFFER) on [[[$nearest_anchor findITerm SE] getNet] getName]"
}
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
    attach [$inst findITerm CLK] [$block findNet [dict get $leaf_of $name]]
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
    # the edit stitches its flops beside the flops they sit near
    if {$edit_mode} continue
    set chain [lsearch -exact $lengths [tcl::mathfunc::min {*}$lengths]]
    set anchor [lindex $anchors $chain]
    set output [[$anchor findITerm QN] getNet]
    foreach iterm [scan_hops $output] {
        attach $iterm [[$inst findITerm QN] getNet]
    }
    attach [$inst findITerm SI] $output
    attach [$inst findITerm SE] $scan_enable_net
    lset lengths $chain [expr {[lindex $lengths $chain] + 1}]
}

# A net of the routed database can serve for a net of the new netlist with
# the same value, except after a substitution, where it would close a loop.
# Nets that are almost always 0 or 1 are not shared, because two such
# functions can agree on every random pattern and still differ.
proc shared_net {net} {
    if {![info exists ::eco::new_value($net)] || ![eco::balanced $::eco::new_value($net)]} {
        return ""
    }
    foreach twin [eco::twins_of $::eco::new_value($net)] {
        if {[dict exists $::unshared [list $net $twin]]} continue
        if {![dict exists $::eco::downstream $twin] && [$::block findNet $twin] ne "NULL"} {
            return $twin
        }
    }
    return ""
}

# the net of the routed database that carries a net of the new netlist,
# copying its cone where nothing carries it yet
proc realize {net} {
    global new block instances pairs new_flops flop_outputs block_outputs gate_copies realized
    if {[dict exists $realized $net]} {
        return [dict get $realized $net]
    }
    if {[dict exists [dict get $new inputs] $net]} {
        set result [[$block findBTerm $net] getNet]
    } elseif {[dict exists $flop_outputs $net]} {
        lassign [dict get $flop_outputs $net] name pin
        set inst [expr {[dict exists $pairs $name] ? [dict get $instances [dict get $pairs $name]] : [dict get $new_flops $name]}]
        set result [[$inst findITerm $pin] getNet]
        if {$result eq "NULL"} {
            set result [new_net]
            attach [$inst findITerm $pin] $result
        }
    } elseif {[dict exists $block_outputs $net]} {
        lassign [dict get $block_outputs $net] name pin
        set result [[[dict get $instances $name] findITerm $pin] getNet]
    } elseif {[set twin [shared_net $net]] ne ""} {
        set result [$block findNet $twin]
        dict set ::shares $net $twin
    } elseif {[dict exists [dict get $new gates] $net]} {
        lassign [dict get [dict get $new gates] $net] master pin inputs name
        if {![dict exists $gate_copies $name]} {
            set inst [new_instance $master eco$name]
            dict set gate_copies $name $inst
            foreach input_pin [lindex [dict get [eco::model $master] gates $pin] 1] input $inputs {
                attach [$inst findITerm $input_pin] [realize $input]
            }
        }
        set inst [dict get $gate_copies $name]
        set result [[$inst findITerm $pin] getNet]
        if {$result eq "NULL"} {
            set result [new_net]
            attach [$inst findITerm $pin] $result
        }
    } else {
        error "eco: net $net of the patched netlist has no driver"
    }
    dict set realized $net $result
    return $result
}
set gate_copies {}
set realized {}
# Routed nets that serve for a net of the patched netlist, proven with the
# endpoints. A pair that an earlier attempt's proof found different
# (1_patch_unshared.txt) is not shared again.
set shares {}
set unshared {}
if {[file exists $results/1_patch_unshared.txt]} {
    set file [open $results/1_patch_unshared.txt]
    foreach line [split [string trim [read $file]] \n] {
        if {[llength $line]} {
            dict set unshared $line 1
        }
    }
    close $file
    puts "eco: [dict size $unshared] shared nets barred after an earlier proof"
}

# Loads of the substituted nets are taken before any copy is made, since a
# copy may read a substituted net where it carries the value it had. Clock and
# scan pins stay, because the comparison leaves them out.
set target_loads {}
dict for {target substitution} $substitutions {
    set loads {}
    foreach iterm [[$block findNet $target] getITerms] {
        if {[$iterm getIoType] ne "OUTPUT" && [[$iterm getMTerm] getName] ni {CLK SE SI}} {
            lappend loads $iterm
        }
    }
    dict set target_loads $target $loads
}

if {$edit_mode} {
    if {[catch {source $::env(ECO_EDIT)} message]} {
        puts $::errorInfo
        error "eco: the edit failed: $message"
    }
    set flop_cells [dict size $new_flops]
    set substitution_cells [expr {[llength $created] - $flop_cells}]
} else {
    foreach name $added {
        dict for {pin net} [lindex [dict get $new flops $name] 2] {
            attach [[dict get $new_flops $name] findITerm $pin] [realize $net]
        }
    }
    set flop_cells [llength $created]

    # A substituted net hands its loads to the new function, or to a new gate
    # that combines it with the new function.
    set inverters 0
    set inverted_inputs {}
    set combiners 0
    dict for {target substitution} $substitutions {
        lassign $substitution sources inverted operation
        set net [$block findNet $target]
        set loads [dict get $target_loads $target]
        set ports [$net getBTerms]
        set inputs {}
        foreach source $sources flip $inverted {
            set input [realize $source]
            if {$flip && $operation ne "xor"} {
                if {![dict exists $inverted_inputs $source]} {
                    set inverter [new_instance INVx1_ASAP7_75t_R eco_inverter_[incr inverters]]
                    attach [$inverter findITerm A] $input
                    dict set inverted_inputs $source [new_net]
                    attach [$inverter findITerm Y] [dict get $inverted_inputs $source]
                }
                set input [dict get $inverted_inputs $source]
            }
            lappend inputs $input
        }
        if {$operation eq "replace"} {
            set replacement [lindex $inputs 0]
        } else {
            set count [expr {[llength $inputs] + 1}]
            set master [dict get {or,2 OR2x2 or,3 OR3x1 or,4 OR4x1 and,2 AND2x2 and,3 AND3x1 and,4 AND4x1 xor,2 XOR2x1} $operation,$count]
            if {$operation eq "xor" && [lindex $inverted 0]} {
                set master XNOR2x1
            }
            set gate [new_instance ${master}_ASAP7_75t_R eco_gate_[incr combiners]]
            foreach pin {A B C D} input [list $net {*}$inputs] {
                if {$input ne ""} {
                    attach [$gate findITerm $pin] $input
                }
            }
            set replacement [new_net]
            attach [$gate findITerm Y] $replacement
        }
        foreach iterm $loads {
            attach $iterm $replacement
        }
        foreach bterm $ports {
            $bterm disconnect
            $bterm connect $replacement
            dict set orphaned $target 1
        }
    }

    set substitution_cells [expr {[llength $created] - $flop_cells}]

    foreach change $remaining {
        lassign $change kind name pin net
        switch $kind {
            flop {
                attach [[dict get $instances [dict get $pairs $name]] findITerm $pin] [realize $net]
            }
            block {
                attach [[dict get $instances $name] findITerm $pin] [realize $net]
            }
            port {
                set bterm [$block findBTerm $name]
                dict set orphaned [[$bterm getNet] getName] 1
                $bterm disconnect
                $bterm connect [realize $net]
            }
        }
    }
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
puts "eco: [llength $created] cells added ($flop_cells for the new flops, $substitution_cells for substitutions,\
    [expr {[llength $created] - $flop_cells - $substitution_cells}] for [llength $remaining] copied endpoints), $deleted cells removed"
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
    # The substitution search and this check each draw their own random
    # patterns, so a substitution can pass the first and fail here (r16: two
    # coalescer count bits). Such endpoints are listed, and flow/eco.mk runs
    # the patch again with their cones copied (exit status 3).
    set file [open $results/1_patch_differs.txt w]
    foreach change $left {
        puts "eco: differs at $change"
        puts $file [lrange $change 0 2]
    }
    close $file
    puts "eco: the patched database still differs from the patched netlist at [llength $left] endpoints"
    if {[llength $left] && ![llength $extra] && ![llength $missing]} {
        exit [expr {$edit_mode ? 1 : 3}]
    }
    error "eco: [llength $extra] flops only in the database, [llength $missing] only in the netlist"
}
puts "eco: the patched database matches the patched netlist at every endpoint on fresh patterns"
lap "check"

# The same formally (flow/eco/prove.tcl). For each endpoint not proven
# equal, SAT gives a pattern on which the two differ
# (flow/eco/counterexample.py); the next attempt draws those patterns, so its
# search no longer takes the substitutions that fail on them. An endpoint
# without such a pattern gets its cone copied in the next attempt. Shared nets
# not proven equal to the net they serve for are barred from sharing. Either
# way the patch exits with status 3, and flow/eco.mk runs it again.
set extra {}
dict for {net twin} $shares {
    lappend extra [list [list $net $twin] $twin $net]
}
set differs [eco::prove $patched $new $verify_pairs $results/prove $::env(ECO_PROVE_CONFLICTS) $extra]
set output_of {}
foreach change $differs output $::eco::prove_differing {
    dict set output_of $change $output
}
set endpoints_left [lsearch -all -inline -not -index 0 $differs share]
set shares_left [lsearch -all -inline -index 0 $differs share]
lap "proof"
if {[llength $endpoints_left]} {
    set patterns $results/1_patch_patterns.txt
    set first 0
    if {[file exists $patterns]} {
        set file [open $patterns]
        while {[gets $file line] >= 0} {
            if {![regexp {^(\d+) } $line -> bit]} {
                close $file
                error "eco: unparsed pattern line in $patterns: $line"
            }
            set first [expr {max($first, $bit + 1)}]
        }
        close $file
    }
    set lines [exec python3 flow/eco/counterexample.py $results/prove $first $::env(ECO_THREADS) \
        {*}[lmap change $endpoints_left { dict get $output_of $change }] 2>@ stderr]
    set found {}
    set file [open $patterns a]
    foreach line [split $lines \n] {
        if {[regexp {^# (d\d+) (\d+) \d+$} $line -> output bit]} {
            dict set found $output $bit
        } elseif {[regexp {^# d\d+ none$} $line]} {
        } elseif {[regexp {^\d+ [01] \S} $line]} {
            puts $file $line
        } elseif {$line ne ""} {
            close $file
            error "eco: unparsed counterexample line: $line"
        }
    }
    close $file
    set file [open $results/1_patch_differs.txt w]
    foreach change $endpoints_left {
        set output [dict get $output_of $change]
        if {[dict exists $found $output]} {
            puts "eco: not proven at $change, counterexample at pattern [dict get $found $output]"
        } else {
            puts "eco: not proven at $change, no counterexample, cone copied next"
            puts $file [lrange $change 0 2]
        }
    }
    close $file
    set file [open $results/1_patch_unshared.txt a]
    foreach change $shares_left {
        puts "eco: shared net not proven: [lindex $change 1]"
        puts $file [lindex $change 1]
    }
    close $file
    puts "eco: the patched database is not proven equal to the patched netlist at [llength $endpoints_left] endpoints, [dict size $found] counterexamples kept"
    # kept to read the proof's counterexamples against
    write_db $results/1_patch_unproven.odb
    exit [expr {$edit_mode ? 1 : 3}]
}
puts "eco: the patched database is proven equal to the patched netlist at every endpoint"

set row [lindex [$block getRows] 0]
set row_height [[$row getSite] getHeight]
set site_width [[$row getSite] getWidth]
lassign [$row getOrigin] origin_x origin_y
if {$edit_mode} {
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
} else {
    # New cells are spread over the room and legalized there, with every other
    # cell locked, so that nothing else moves.
    set first_x [expr {$origin_x + int(ceil(double($room_left - $origin_x) / $site_width)) * $site_width}]
    set first_y [expr {$origin_y + int(ceil(double($room_bottom - $origin_y) / $row_height)) * $row_height}]
    set step [expr {20 * $site_width}]
    set x $first_x
    set y $first_y
    foreach inst $created {
        $inst setLocation $x $y
        $inst setPlacementStatus PLACED
        incr x $step
        if {$x > $room_right - $step} {
            set x $first_x
            incr y $row_height
            if {$y > $room_top - $row_height} {
                set y $first_y
            }
        }
    }
    # A new flop starts at the point of the room nearest the driver of its clock
    # leaf, so that the leaf's wire into the room stays short.
    dict for {name inst} $new_flops {
        set driver ""
        foreach iterm [[[$inst findITerm CLK] getNet] getITerms] {
            if {[$iterm getIoType] eq "OUTPUT"} {
                set driver [$iterm getInst]
            }
        }
        if {$driver eq ""} continue
        lassign [$driver getLocation] driver_x driver_y
        set x [expr {min(max($driver_x, $first_x), $room_right - 2 * $step)}]
        set x [expr {$origin_x + (($x - $origin_x) / $site_width) * $site_width}]
        set y [expr {min(max($driver_y, $first_y), $room_top - 2 * $row_height)}]
        set y [expr {$origin_y + (($y - $origin_y) / $row_height) * $row_height}]
        $inst setLocation $x $y
    }
    # The other new cells then gather near the cells they connect to.
    puts "eco: [eco::start_locations $block $created [dict values $new_flops] $room 5 $::env(ECO_PLACE_FANOUT)] start locations from connections"
    puts "eco: [eco::spread_locations $block $created [dict values $new_flops] $room 4 2.0 $::env(ECO_ROOM_DENSITY)] cells moved to bins of the room with space"
}

# The legalizer alone moved a few cells a row out of the room, so the new
# cells of the search are fenced in, with every other cell locked.
proc legalize_new_cells {} {
    global block created room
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
    if {[llength $created] && $::edit_mode} {
        detailed_placement
    } elseif {[llength $created]} {
        set region [odb::dbRegion_create $block eco_room]
        odb::dbBox_create $region {*}$room
        set group [odb::dbGroup_create $region eco_cells]
        foreach inst $created {
            $group addInst $inst
        }
        detailed_placement
        odb::dbGroup_destroy $group
        odb::dbRegion_destroy $region
    }
    foreach inst $locked {
        $inst setPlacementStatus PLACED
    }
}
legalize_new_cells

# The new cells come from synthesis at its smallest drives, and the copies
# and substitutions reach into the room over long wires: r24's proven patch
# missed setup by 755.7 ps at SS on the placement estimate, where the frozen
# database reads -18.0 ps (the same estimate, 4 threads). Every other cell is
# held, and the new cells alone are sized (drive and threshold voltage) by the
# resizer on the placement estimate; nothing is buffered, so no cell lands
# outside the room. The sized cells are legalized in the room again.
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
    puts [format "eco: setup %.1f ps, TNS %.1f ps at SS on the placement estimate after sizing" [worst_slack -max] [total_negative_slack -max]]
    foreach inst $held {
        $inst setDoNotTouch 0
    }
    legalize_new_cells
    lap "sizing"

    # Inserted gates lengthen paths of the frozen logic that had little to
    # spare: r24's patch, sized, still missed by 182.7 ps on a path from
    # u_tx.sent_vector through the coalescer's count logic, where the new OR
    # gate in the room adds two wires of about 40 um. Combinational cells of
    # the routed database on failing paths take their SLVT twin, whose cell
    # has the same outline and pins, so that no wire changes; the sign-off
    # counts each as resized. Sequential and clock cells stay.
    set swapped 0
    for {set round 1} {$round <= 4 && [worst_slack -max] < 0 && $swapped < $::env(ECO_SWAP_LIMIT)} {incr round} {
        set candidates {}
        foreach path_end [find_timing_paths -path_delay max -group_path_count 100000 -endpoint_path_count 1 -slack_max 0] {
            foreach pin [[$path_end path] pins] {
                set inst [sta::sta_to_db_inst [lindex [get_cells -of_objects $pin] 0]]
                if {$inst eq "NULL" || [dict exists $is_created $inst] || [dict exists $candidates $inst]} continue
                set master_name [[$inst getMaster] getName]
                if {[dict get [eco::model $master_name] kind] ne "gate"} continue
                if {![regsub {_ASAP7_75t_(R|L)$} $master_name {_ASAP7_75t_SL} twin_name]} continue
                set twin [$db findMaster $twin_name]
                if {$twin eq "NULL"} continue
                set barred 0
                foreach pattern $::env(ECO_DONT_USE) {
                    if {[string match $pattern $twin_name]} {
                        set barred 1
                    }
                }
                if {$barred} continue
                set clock_cell 0
                foreach iterm [$inst getITerms] {
                    if {[$iterm getNet] ne "NULL" && [[$iterm getNet] getSigType] eq "CLOCK"} {
                        set clock_cell 1
                    }
                }
                if {$clock_cell} continue
                dict set candidates $inst $twin
            }
        }
        if {![dict size $candidates]} break
        dict for {inst twin} $candidates {
            if {$swapped >= $::env(ECO_SWAP_LIMIT)} break
            $inst swapMaster $twin
            incr swapped
        }
        puts [format "eco: swap round %d: %d cells of the routed database to SLVT, setup %.1f ps, TNS %.1f ps at SS on the placement estimate" \
            $round $swapped [worst_slack -max] [total_negative_slack -max]]
    }
    puts [format "eco: setup %.1f ps, hold %.1f ps at SS on the placement estimate after %d swaps" [worst_slack -max] [worst_slack -min] $swapped]
    lap "swaps"
}

set outside 0
foreach inst $created {
    set box [$inst getBBox]
    if {[$box xMin] < $room_left || [$box xMax] > $room_right || [$box yMin] < $room_bottom || [$box yMax] > $room_top} {
        if {!$edit_mode} {
            puts "eco: [$inst getName] placed outside the room at [$box xMin] [$box yMin]"
        }
        incr outside
    }
    foreach iterm [$inst getITerms] {
        if {[$iterm getNet] ne "NULL" && [[$iterm getNet] getSigType] ni {POWER GROUND}} {
            dict set touched [[$iterm getNet] getName] 1
        }
    }
}
if {$edit_mode} {
    puts "eco: $outside of [llength $created] new cells lie outside the room"
} elseif {$outside} {
    error "eco: $outside new cells outside the room"
}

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
