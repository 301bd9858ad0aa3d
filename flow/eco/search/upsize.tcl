# Stronger drives on the routed ECO database, on its own extraction at SS.
# No make target runs or sources this file now. It runs at commit 086df66,
# where it stands as flow/eco/upsize.tcl and `make eco` runs it after the
# first route when ECO_UPSIZE_LIMIT is above 0; the paths below are those of
# that commit.
#
# The patch's threshold-voltage swaps, chosen on the placement estimate, go
# back to the frozen master first. Then the combinational cells on failing
# paths whose stage takes more than ECO_UPSIZE_DELAY_PS are taken in order
# of the failing endpoints that run through them, then the drivers of nets
# over the slew limit, and each takes the larger drive of its own kind (same
# function, pins and threshold voltage) that raises the slack at its output
# without lowering the worst slack at its pins and at the outputs that drive
# it (or, for a slow net, brings its loads' slew down), among those that fit into the free sites to its right, so that
# its origin and every other cell stay where they are. Each counts as
# resized; at most ECO_UPSIZE_LIMIT cells change. The choices go to
# 2_upsize.txt: flow/eco/apply.tcl sets them on the routed database as read
# (this session extracts, which re-encodes the wires), takes the fill out,
# removes the wires of every net on a changed cell and repairs their global
# route, and flow/eco/route.tcl routes them and fills the block again.
source flow/eco/netlist.tcl

foreach library $::env(ECO_LIBS) {
    read_liberty $library
}
set results $::env(ECO_RESULTS)
read_db $results/6_final.odb
set block [ord::get_db_block]
set db [ord::get_db]

source $::env(PLATFORM_DIR)/setRC.tcl
source flow/layer_rc.tcl
define_process_corner -ext_model_index 0 X
extract_parasitics -ext_model_file $::env(PLATFORM_DIR)/rcx_patterns.rules
# the timer reads the extraction only from a SPEF
write_spef $results/2_upsize_ss.spef
read_spef $results/2_upsize_ss.spef
set ::clock_tree_built 1
read_sdc constraints/nqe_func.sdc
set_propagated_clock [all_clocks]
set_dont_use $::env(ECO_DONT_USE)

puts [format "eco: upsize: setup %.1f ps, TNS %.1f ps, hold %.1f ps at SS on the extraction" \
    [worst_slack -max] [total_negative_slack -max] [worst_slack -min]]

# The patch's threshold-voltage swaps were chosen on the placement estimate,
# and r25's 800 of them left the swap pass on the extraction 257 cells of the
# change budget. They all go back to the frozen master here, so that stronger
# drives and the swap pass after the route spend the budget on the
# extraction's own failing paths.
set before {}
set file [open $results/0_cells.txt]
while {[gets $file line] >= 0} {
    dict set before [lindex $line 0] [lindex $line 1]
}
close $file
set reverted {}
foreach inst [$block getInsts] {
    set name [$inst getName]
    if {![dict exists $before $name]} continue
    set old_name [dict get $before $name]
    set master_name [[$inst getMaster] getName]
    if {$old_name eq $master_name} continue
    if {![regsub {_ASAP7_75t_(R|L)$} $old_name {_ASAP7_75t_SL} twin_name] || $twin_name ne $master_name} continue
    $inst swapMaster [$db findMaster $old_name]
    lappend reverted $inst
}
puts [format "eco: upsize: %d of the patch's swaps back to the frozen master, setup %.1f ps, TNS %.1f ps" \
    [llength $reverted] [worst_slack -max] [total_negative_slack -max]]


# the worst setup slack at a cell's output, in ps
proc output_slack {inst} {
    set worst 1e30
    foreach iterm [$inst getITerms] {
        if {![$iterm isOutputSignal]} continue
        set slack [get_property [get_pins [$inst getName]/[[$iterm getMTerm] getName]] slack_max]
        if {$slack ne "" && $slack ne "INF" && $slack < $worst} {
            set worst $slack
        }
    }
    return $worst
}

# the worst setup slack at a cell's pins and at the outputs that drive it, in ps
proc around_slack {inst} {
    set worst 1e30
    foreach iterm [$inst getITerms] {
        set net [$iterm getNet]
        if {$net eq "NULL" || [$net getSigType] in {POWER GROUND}} continue
        set pins [list [get_pins [$inst getName]/[[$iterm getMTerm] getName]]]
        if {[$iterm isInputSignal]} {
            foreach driver [get_pins -quiet -of_objects [get_nets [$net getName]] -filter "direction == output"] {
                lappend pins $driver
            }
        }
        foreach pin $pins {
            set slack [get_property $pin slack_max]
            if {$slack ne "" && $slack ne "INF" && $slack < $worst} {
                set worst $slack
            }
        }
    }
    return $worst
}

# the worst slew at the loads of a cell's outputs, in ps
proc load_slew {inst} {
    set worst 0
    foreach iterm [$inst getITerms] {
        if {![$iterm isOutputSignal] || [$iterm getNet] eq "NULL"} continue
        foreach load [get_pins -quiet -of_objects [get_nets [[$iterm getNet] getName]] -filter "direction == input"] {
            set slew [get_property $load slew_max]
            if {$slew ne "" && $slew > $worst} {
                set worst $slew
            }
        }
    }
    return $worst
}

# signal pin names of a master, sorted
proc signal_pins {master} {
    set names {}
    foreach mterm [$master getMTerms] {
        if {[$mterm getSigType] ni {POWER GROUND}} {
            lappend names [$mterm getName]
        }
    }
    return [lsort $names]
}

proc barred {name} {
    foreach pattern $::env(ECO_DONT_USE) {
        if {[string match $pattern $name]} {
            return 1
        }
    }
    return 0
}

# output pins and their Liberty functions
proc functions {master_name} {
    set model [eco::model $master_name]
    if {[dict get $model kind] ne "gate"} {
        return ""
    }
    return [lmap {pin gate} [dict get $model gates] {list $pin [lindex $gate 2]}]
}

# larger drives of the same kind: the name up to the drive, the same
# threshold-voltage suffix, the same pins and function, a wider outline
proc larger_drives {inst} {
    global db
    set master [$inst getMaster]
    set name [$master getName]
    if {![regexp {^(.+)x[0-9]+f?_ASAP7_75t_(R|L|SL)$} $name -> kind vt]} {
        return {}
    }
    set function [functions $name]
    set pins [signal_pins $master]
    set larger {}
    foreach lib [$db getLibs] {
        foreach candidate [$lib getMasters] {
            set candidate_name [$candidate getName]
            if {$candidate_name eq $name} continue
            if {![regexp "^[string map {. \\.} $kind]x\[0-9\]+f?_ASAP7_75t_${vt}\$" $candidate_name]} continue
            if {[barred $candidate_name]} continue
            if {[$candidate getWidth] <= [$master getWidth]} continue
            if {[signal_pins $candidate] ne $pins} continue
            if {[functions $candidate_name] ne $function} continue
            lappend larger $candidate
        }
    }
    return $larger
}

# free room to the right of a cell in its row, up to the next cell, a macro
# or the row's end
set row_cells {}
set macros {}
foreach inst [$block getInsts] {
    set box [$inst getBBox]
    if {[[$inst getMaster] getType] eq "CORE_SPACER"} continue
    if {[[$inst getMaster] isBlock]} {
        lappend macros [list [$box xMin] [$box yMin] [$box xMax] [$box yMax]]
        continue
    }
    dict lappend row_cells [$box yMin] [list [$box xMin] [$box xMax]]
}
set row_end {}
foreach row [$block getRows] {
    set box [$row getBBox]
    dict set row_end [$box yMin] [$box xMax]
}
proc free_right {inst} {
    global row_cells row_end macros
    set box [$inst getBBox]
    set x [$box xMax]
    set y [$box yMin]
    set limit [expr {[dict exists $row_end $y] ? [dict get $row_end $y] : $x}]
    foreach span [dict get $row_cells $y] {
        lassign $span left right
        if {$left >= $x && $left < $limit} {
            set limit $left
        }
    }
    foreach macro $macros {
        lassign $macro left bottom right top
        if {$bottom < [$box yMax] && $top > $y && $left >= $x && $left < $limit} {
            set limit $left
        }
    }
    return [expr {$limit - $x}]
}

# stage delay of each combinational cell on the failing paths, and the
# failing endpoints that run through it
set stage {}
set through {}
# The stages come from the timer's own path report: reading arrivals pin by
# pin with get_property crashed the session (signal 11) on r25's database.
# Each line of a path's data part gives a driving pin with its stage delay
# (its input wire and the cell).
set file_name $results/2_upsize_paths.rpt
sta::redirect_file_begin $file_name
report_checks -path_delay max -group_path_count 100000 -endpoint_path_count 1 -slack_max 0 -digits 1
sta::redirect_file_end
set file [open $file_name]
set in_data 0
set seen {}
while {[gets $file line] >= 0} {
    if {[string match "Startpoint:*" [string trim $line]]} {
        set in_data 1
        set seen {}
        continue
    }
    if {[string match "*data arrival time*" $line]} {
        set in_data 0
        continue
    }
    if {!$in_data} continue
    if {![regexp {^\s*([-0-9.]+)\s+([-0-9.]+)\s+[\^v]\s+(\S+)/(\S+)\s+\((\S+)\)\s*$} $line -> delay time inst_name pin_name master_name]} continue
    if {[dict get [eco::model $master_name] kind] ne "gate"} continue
    set inst [$block findInst $inst_name]
    if {$inst eq "NULL"} {
        error "eco: upsize: no instance $inst_name from the path report"
    }
    if {![dict exists $stage $inst] || [dict get $stage $inst] < $delay} {
        dict set stage $inst $delay
    }
    if {![dict exists $seen $inst]} {
        dict set seen $inst 1
        dict incr through $inst
    }
}
close $file
puts "eco: upsize: [dict size $stage] cells on the failing paths"
set ranked {}
dict for {inst delay} $stage {
    if {$delay <= $::env(ECO_UPSIZE_DELAY_PS)} continue
    if {[dict get [eco::model [[$inst getMaster] getName]] kind] ne "gate"} continue
    set clock_cell 0
    foreach iterm [$inst getITerms] {
        if {[$iterm getNet] ne "NULL" && [[$iterm getNet] getSigType] eq "CLOCK"} {
            set clock_cell 1
        }
    }
    if {$clock_cell} continue
    lappend ranked [list $inst [dict get $through $inst] $delay]
}
set ranked [lsort -real -decreasing -index 2 $ranked]
# lsort is a merge sort, so equal counts keep the delay order
set ranked [lsort -integer -decreasing -index 1 $ranked]
puts "eco: upsize: [llength $ranked] cells on failing paths take more than $::env(ECO_UPSIZE_DELAY_PS) ps"

# Drivers of nets whose loads see more than the slew limit: r26's first
# sign-off of the ECO found 1,167 pins over 320 ps at SS on 183 nets, most of
# them frozen nets with a new load in the room. They come after the setup
# candidates, the slowest first.
set_max_transition 320 [current_design]
set file_name $results/2_upsize_slew.rpt
sta::redirect_file_begin $file_name
report_check_types -max_slew -violators
sta::redirect_file_end
set file [open $file_name]
set text [read $file]
close $file
set slew_drivers {}
foreach line [split $text \n] {
    if {[regexp {^\s*(\S+)\s+[-0-9.]+\s+([-0-9.]+)\s+[-0-9.]+\s+\(VIOLATED\)} $line -> pin_name slew]} {
        set pin [get_pins -quiet $pin_name]
        if {$pin eq ""} continue
        set net [get_nets -quiet -of_objects $pin]
        if {$net eq ""} continue
        foreach driver [get_pins -quiet -of_objects $net -filter "direction == output"] {
            set inst [sta::sta_to_db_inst [lindex [get_cells -of_objects $driver] 0]]
            if {$inst eq "NULL"} continue
            if {![dict exists $slew_drivers $inst] || [dict get $slew_drivers $inst] < $slew} {
                dict set slew_drivers $inst $slew
            }
        }
    } elseif {[string match *VIOLATED* $line]} {
        error "eco: upsize: unparsed line in the slew report: $line"
    }
}
set listed {}
foreach entry $ranked {
    dict set listed [lindex $entry 0] 1
}
set slew_ranked {}
dict for {inst slew} $slew_drivers {
    if {[dict exists $listed $inst]} continue
    if {[dict get [eco::model [[$inst getMaster] getName]] kind] ne "gate"} continue
    set clock_cell 0
    foreach iterm [$inst getITerms] {
        if {[$iterm getNet] ne "NULL" && [[$iterm getNet] getSigType] eq "CLOCK"} {
            set clock_cell 1
        }
    }
    if {$clock_cell} continue
    lappend slew_ranked [list $inst 0 $slew]
}
set slew_ranked [lsort -real -decreasing -index 2 $slew_ranked]
puts "eco: upsize: [llength $slew_ranked] further drivers of nets over the slew limit"
set ranked [concat $ranked $slew_ranked]

# each cell's best drive, on the timer
set chosen {}
foreach entry $ranked {
    if {[llength $chosen] >= $::env(ECO_UPSIZE_LIMIT)} break
    lassign $entry inst count delay
    set original [$inst getMaster]
    set room [free_right $inst]
    set best $original
    set best_slack [output_slack $inst]
    set best_slew [load_slew $inst]
    set best_around [around_slack $inst]
    set start_slack $best_slack
    foreach candidate [larger_drives $inst] {
        if {[$candidate getWidth] - [$original getWidth] > $room} continue
        $inst swapMaster $candidate
        set slack [output_slack $inst]
        set slew [load_slew $inst]
        set around [around_slack $inst]
        # A larger cell loads its driver more: the first trial judged each
        # cell by the slack at its own output, and 157 such choices took the
        # worst slack from -341.6 to -587.7 ps; the block's total negative
        # slack took 30 s a trial. A choice must now also keep the worst
        # slack at the cell's pins and at its drivers' outputs, which sees
        # the driver's other loads.
        if {$count > 0 ? ($slack > $best_slack + 1.0 && $around >= $best_around) : ($best_slew > $::env(ECO_UPSIZE_SLEW_PS) && $slew < $best_slew - 1.0 && $around >= $best_around - 1.0)} {
            set best $candidate
            set best_slack $slack
            set best_slew $slew
            set best_around $around
        }
    }
    if {$best ne [$inst getMaster]} {
        $inst swapMaster $best
    }
    if {$best eq $original} continue
    # the wider cell takes the sites to its right
    set box [$inst getBBox]
    dict lappend row_cells [$box yMin] [list [$box xMin] [$box xMax]]
    lappend chosen [list $inst $original $best]
    puts [format "eco: upsize %s %s to %s (%d failing endpoints, stage or slew %.1f ps), output slack %.1f to %.1f ps, load slew %.1f ps" \
        [$inst getName] [$original getName] [$best getName] $count $delay $start_slack $best_slack $best_slew]
}
puts [format "eco: upsize: %d cells to a larger drive; setup %.1f ps, TNS %.1f ps at SS before their route" \
    [llength $chosen] [worst_slack -max] [total_negative_slack -max]]
set file [open $results/2_upsize.txt w]
foreach inst $reverted {
    puts $file "[$inst getName] [[$inst getMaster] getName]"
}
foreach entry $chosen {
    lassign $entry inst original best
    puts $file "[$inst getName] [$best getName]"
}
close $file
