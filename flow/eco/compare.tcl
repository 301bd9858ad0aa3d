# Flops are paired by colour refinement. A flop starts with its colour (its
# register name, or for a numbered flop its source line and clock source); each
# round gives every flop a value from its colour, evaluates both netlists and
# adds the values at the flop's data pins to its colour. A colour that only one
# netlist has is folded back to its starting colour, so that a changed flop
# does not make every flop that reads it look changed too.

proc eco::endpoint_values {netlist array_name} {
    upvar #0 $array_name value
    set found {}
    dict for {name record} [dict get $netlist flops] {
        set ends [lindex $record 2]
        set values {}
        foreach pin [lsort [dict keys $ends]] {
            set net [dict get $ends $pin]
            lappend values $pin [key [expr {[info exists value($net)] ? $value($net) : 0}]]
        }
        dict set found $name $values
    }
    return $found
}

proc eco::match_flops {old new old_keys new_keys} {
    # a narrow word is enough to tell flops apart
    variable width
    variable anchors {}
    set full $width
    set width 256
    set old_order [gate_order $old]
    set new_order [gate_order $new]
    set old_colors $old_keys
    set new_colors $new_keys
    set classes 0
    for {set round 1} {$round <= 40} {incr round} {
        variable colors {}
        set old_states [dict map {name color} $old_colors { color_value $color }]
        set new_states [dict map {name color} $new_colors { color_value $color }]
        evaluate $old $old_order $old_states ::eco::old_value
        evaluate $new $new_order $new_states ::eco::new_value
        set old_ends [endpoint_values $old ::eco::old_value]
        set new_ends [endpoint_values $new ::eco::new_value]

        set ids {}
        set sides {}
        foreach side {old new} {
            set refined {}
            dict for {name color} [set ${side}_colors] {
                set key "$color|[dict get [set ${side}_ends] $name]"
                if {![dict exists $ids $key]} {
                    dict set ids $key "c$round.[dict size $ids]"
                }
                set id [dict get $ids $key]
                dict set refined $name $id
                dict set sides $id $side 1
            }
            set ${side}_refined $refined
        }
        foreach side {old new} {
            set keys [set ${side}_keys]
            set ${side}_colors [dict map {name id} [set ${side}_refined] {
                expr {[dict size [dict get $sides $id]] == 2 ? $id : "orphan|[dict get $keys $name]"}
            }]
        }
        set count [llength [lsort -unique [concat [dict values $old_colors] [dict values $new_colors]]]]
        puts "eco: refinement round $round, $count classes"
        # The last rounds split a few long register chains each. They are left
        # to the name order below, which only costs a larger patch if wrong.
        if {$count - $classes < [dict size $new_colors] / 500} break
        set classes $count
    }

    # pairs within each final colour, in the order of the instance names
    set old_groups {}
    dict for {name color} $old_colors {
        dict lappend old_groups $color $name
    }
    set new_groups {}
    dict for {name color} $new_colors {
        dict lappend new_groups $color $name
    }
    set pairs {}
    set ambiguous 0
    dict for {color news} $new_groups {
        if {![dict exists $old_groups $color]} continue
        set olds [lsort -dictionary [dict get $old_groups $color]]
        set news [lsort -dictionary $news]
        if {[llength $olds] > 1 && [llength $news] > 1} {
            incr ambiguous
        }
        foreach old_name $olds new_name $news {
            if {$old_name ne "" && $new_name ne ""} {
                dict set pairs $new_name $old_name
            }
        }
    }
    puts "eco: [dict size $pairs] flops paired, $ambiguous classes paired by name order"
    set width $full
    set anchors {}
    return $pairs
}

# Every endpoint whose function differs once the flops are paired: flop data
# pins, block inputs (macros, clock gates) and output ports, as
# {kind name pin net-in-new-netlist}. Flops of the new netlist without a pair
# are added, flops of the routed one without a pair are removed.
proc eco::changes {old new pairs old_sources new_sources} {
    set old_states {}
    set new_states {}
    set paired_old {}
    dict for {new_name old_name} $pairs {
        set value [anchor pair:$new_name]
        dict set new_states $new_name $value
        dict set old_states $old_name $value
        dict set paired_old $old_name $new_name
    }
    dict for {name record} [dict get $new flops] {
        if {![dict exists $new_states $name]} {
            dict set new_states $name [anchor new:$name]
        }
    }
    dict for {name record} [dict get $old flops] {
        if {![dict exists $old_states $name]} {
            dict set old_states $name [anchor old:$name]
        }
    }
    variable old_order [gate_order $old]
    variable new_order [gate_order $new]
    evaluate $old $old_order $old_states ::eco::old_value
    evaluate $new $new_order $new_states ::eco::new_value
    upvar #0 ::eco::old_value old_value ::eco::new_value new_value


    set changed {}
    set added {}
    set removed {}
    dict for {name record} [dict get $new flops] {
        lassign $record master clock ends outs
        if {![dict exists $pairs $name]} {
            lappend added $name
            continue
        }
        set old_record [dict get $old flops [dict get $pairs $name]]
        lassign $old_record old_master old_clock old_ends old_outs
        if {[lsort [dict keys $outs]] ne [lsort [dict keys $old_outs]]} {
            error "eco: flop $name ($master) and [dict get $pairs $name] ($old_master) have different outputs"
        }
        if {[clock_source $new $new_sources $clock] ne [clock_source $old $old_sources $old_clock]} {
            error "eco: flop $name changes its clock source, which this script does not patch"
        }
        dict for {pin net} $ends {
            set before [expr {[dict exists $old_ends $pin] && [info exists old_value([dict get $old_ends $pin])] ? $old_value([dict get $old_ends $pin]) : 0}]
            set after [expr {[info exists new_value($net)] ? $new_value($net) : 0}]
            if {$before != $after} {
                lappend changed [list flop $name $pin $net]
            }
        }
    }
    dict for {name record} [dict get $old flops] {
        if {![dict exists $paired_old $name]} {
            lappend removed $name
        }
    }
    dict for {name record} [dict get $new blocks] {
        if {![dict exists [dict get $old blocks] $name]} {
            error "eco: block $name is new, which this script does not patch"
        }
        set old_ends [lindex [dict get $old blocks $name] 1]
        dict for {pin net} [lindex $record 1] {
            set before [expr {[dict exists $old_ends $pin] && [info exists old_value([dict get $old_ends $pin])] ? $old_value([dict get $old_ends $pin]) : 0}]
            set after [expr {[info exists new_value($net)] ? $new_value($net) : 0}]
            if {$before != $after} {
                lappend changed [list block $name $pin $net]
            }
        }
    }
    dict for {port net} [dict get $new outputs] {
        # the RTL ties the scan outputs low, and the flow's chains drive them
        if {[string match scan_out* $port]} continue
        set old_net [dict get $old outputs $port]
        set before [expr {[info exists old_value($old_net)] ? $old_value($old_net) : 0}]
        set after [expr {[info exists new_value($net)] ? $new_value($net) : 0}]
        if {$before != $after} {
            lappend changed [list port $port {} $net]
        }
    }
    return [list $changed $added $removed]
}
