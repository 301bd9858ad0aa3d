# The substitution search of the earlier coalescing-disable ECO, which no
# make target runs or sources now. These procedures, with
# flow/eco/search/place.tcl and flow/eco/search/counterexample.py, run whole
# at commit 086df66, where they stand in flow/eco/compare.tcl,
# flow/eco/netlist.tcl, flow/eco/place.tcl and flow/eco/counterexample.py and
# `make eco` runs them; flow/eco/patch.tcl of that commit calls them.

# Patterns that an earlier attempt's proof found (flow/eco/counterexample.py),
# as lines of "BIT LEVEL KEY": each key takes that level at that bit of its
# random vector, so that the comparison, the substitution search and the
# check all draw them. Returns the number of lines.
proc eco::force_patterns {path} {
    variable forced
    variable width
    set file [open $path]
    set count 0
    while {[gets $file line] >= 0} {
        if {![regexp {^(\d+) ([01]) (\S.*)$} $line -> bit level key] || $bit >= $width} {
            close $file
            error "eco: unparsed pattern line in $path: $line"
        }
        dict set forced $key $bit $level
        # a new flop is pair:NAME in the proof and the check, which pair it
        # with its database twin, and new:NAME in the search
        if {[string match pair:* $key]} {
            dict set forced new:[string range $key 5 end] $bit $level
        }
        incr count
    }
    close $file
    return $count
}

# Neither almost always 0 nor almost always 1, judged on the first 16,384
# patterns. A decode of six flops (1 in 64) still counts as balanced.
proc eco::balanced {value} {
    set ones [string length [string map {0 ""} [format %llb [expr {$value & ((1 << 16384) - 1)}]]]]
    return [expr {$ones >= 32 && $ones <= 16352}]
}

# nets of the routed database by value
proc eco::index_values {} {
    upvar #0 ::eco::old_value old_value
    variable twins [dict create]
    foreach net [array names old_value] {
        dict lappend twins [key $old_value($net)] $net
    }
}

proc eco::twins_of {value} {
    upvar #0 ::eco::old_value old_value
    variable twins
    set found {}
    set key [key $value]
    if {[dict exists $twins $key]} {
        foreach net [dict get $twins $key] {
            if {$old_value($net) == $value} {
                lappend found $net
            }
        }
    }
    return $found
}

# The value of a substitution {sources inverted operation}, given the value
# of the substituted net's own driver: the first source alone (replace), or
# the driver ORed or ANDed with every source, or XORed with the first.
proc eco::combine {substitution drive} {
    upvar #0 ::eco::new_value new_value
    lassign $substitution sources inverted operation
    set values [lmap source $sources flip $inverted {
        expr {$flip ? ~$new_value($source) : $new_value($source)}
    }]
    switch $operation {
        or {
            foreach value $values {
                set drive [expr {$drive | $value}]
            }
            return $drive
        }
        and {
            foreach value $values {
                set drive [expr {$drive & $value}]
            }
            return $drive
        }
        xor {
            return [expr {$drive ^ [lindex $values 0]}]
        }
    }
    return [lindex $values 0]
}

# The value that the loads of a routed net see once the accepted
# substitutions are made. A substituted net either takes a new net's value
# or combines its own driver with one in a new gate.
proc eco::present {net} {
    variable substituted
    variable current
    variable drives
    upvar #0 ::eco::old_value old_value ::eco::new_value new_value
    if {[dict exists $substituted $net]} {
        set drive [expr {[dict exists $drives $net] ? [dict get $drives $net] : $old_value($net)}]
        return [combine [dict get $substituted $net] $drive]
    }
    if {[dict exists $current $net]} {
        return [dict get $current $net]
    }
    return [expr {[info exists old_value($net)] ? $old_value($net) : 0}]
}

# Values after the loads of target see value instead: the nets whose value
# changes, the new drive of substituted nets in the way, and every gate after
# the target. Empty when more than limit gates follow.
proc eco::propagate {target value limit} {
    variable gates
    variable readers
    variable position
    variable substituted
    variable drives
    upvar #0 ::eco::old_value old_value ::eco::new_value new_value

    set after [dict create]
    set stack [expr {[dict exists $readers $target] ? [dict get $readers $target] : {}}]
    while {[llength $stack]} {
        set net [lindex $stack end]
        set stack [lrange $stack 0 end-1]
        if {[dict exists $after $net]} continue
        dict set after $net [dict get $position $net]
        if {[dict size $after] > $limit} {
            return {}
        }
        if {[dict exists $readers $net]} {
            lappend stack {*}[dict get $readers $net]
        }
    }

    set trial [dict create $target $value]
    set trial_drives [dict create]
    foreach {net place} [lsort -integer -stride 2 -index 1 [dict get $after]] {
        lassign [dict get $gates $net] master pin inputs
        set touched 0
        set arguments {}
        foreach input $inputs {
            if {[dict exists $trial $input]} {
                set touched 1
                lappend arguments [dict get $trial $input]
            } else {
                lappend arguments [present $input]
            }
        }
        if {!$touched} continue
        set result [::eco::gate::$master/$pin {*}$arguments]
        if {[dict exists $substituted $net]} {
            if {[lindex [dict get $substituted $net] 2] eq "replace"} continue
            dict set trial_drives $net $result
            set result [combine [dict get $substituted $net] $result]
        }
        if {$result != [present $net]} {
            dict set trial $net $result
        }
    }
    return [list $trial $trial_drives $after]
}

# routed nets that may serve for a net of the patched netlist, if balanced
proc eco::shareable {net} {
    variable sharing
    upvar #0 ::eco::new_value new_value
    if {![info exists sharing($net)]} {
        set twins [twins_of $new_value($net)]
        set sharing($net) [expr {[llength $twins] && [balanced $new_value($net)] ? $twins : {}}]
    }
    return $sharing($net)
}

# Gates of the patched netlist that realizing nets would copy, up to limit:
# ports, flops, blocks, nets already to be copied and routed nets that carry
# the same value (outside exclude and every substitution's fan-out) cost
# nothing.
proc eco::copy_cone {nets limit exclude} {
    variable new_gates
    variable planned
    variable downstream
    upvar #0 ::eco::new_value new_value
    set copied [dict create]
    set seen [dict create]
    set stack $nets
    while {[llength $stack]} {
        set net [lindex $stack end]
        set stack [lrange $stack 0 end-1]
        if {[dict exists $seen $net]} continue
        dict set seen $net 1
        if {![dict exists $new_gates $net] || [dict exists $planned $net]} continue
        set shared 0
        foreach twin [shareable $net] {
            if {![dict exists $downstream $twin] && ![dict exists $exclude $twin]} {
                set shared 1
                break
            }
        }
        if {$shared} continue
        lassign [dict get $new_gates $net] master pin inputs name
        dict set copied $name $net
        if {[dict size $copied] > $limit} break
        lappend stack {*}$inputs
    }
    return $copied
}

proc eco::new_cone {root} {
    variable new_gates
    variable cones
    if {[dict exists $cones $root]} {
        return [dict get $cones $root]
    }
    set seen [dict create]
    set stack [list $root]
    while {[llength $stack]} {
        set net [lindex $stack end]
        set stack [lrange $stack 0 end-1]
        if {[dict exists $seen $net] || [string match const* $net]} continue
        dict set seen $net 1
        if {[dict exists $new_gates $net]} {
            lappend stack {*}[lindex [dict get $new_gates $net] 2]
        }
    }
    dict set cones $root [dict keys $seen]
    return [dict keys $seen]
}

# Arrival and required time of a routed net (ps) from the timing windows
# that the patch takes before the search, with the delay that accepted
# substitutions add before it. A net without a required time is unbounded.
proc eco::window_arrival {net} {
    variable arrival
    variable late
    set base [expr {[dict exists $arrival $net] ? [dict get $arrival $net] : 0.0}]
    return [expr {$base + ([dict exists $late $net] ? [dict get $late $net] : 0.0)}]
}

proc eco::deadline {net} {
    variable required
    variable margin
    variable bound
    if {!$bound || ![dict exists $required $net]} {
        return ""
    }
    return [expr {[dict get $required $net] - $margin}]
}

# Arrival of a net of the patched netlist once realized: the routed net that
# carries it (a port, a paired flop, a macro pin or, as realize takes it, the
# first twin outside exclude), a new flop's typical clock-to-Q arrival, or else its latest input
# plus one stage for the copied gate.
proc eco::estimate {root exclude {memo estimates}} {
    upvar #0 ::eco::$memo estimates
    variable new_gates
    variable stage
    set stack [list $root]
    while {[llength $stack]} {
        set net [lindex $stack end]
        if {[dict exists $estimates $net]} {
            set stack [lrange $stack 0 end-1]
            continue
        }
        set known [carried_arrival $net $exclude]
        if {$known ne ""} {
            dict set estimates $net $known
            set stack [lrange $stack 0 end-1]
            continue
        }
        if {![dict exists $new_gates $net]} {
            dict set estimates $net 0.0
            set stack [lrange $stack 0 end-1]
            continue
        }
        set inputs [lindex [dict get $new_gates $net] 2]
        set pending {}
        foreach input $inputs {
            if {![dict exists $estimates $input]} {
                lappend pending $input
            }
        }
        if {[llength $pending]} {
            lappend stack {*}$pending
            continue
        }
        set latest 0.0
        foreach input $inputs {
            set latest [expr {max($latest, [dict get $estimates $input])}]
        }
        dict set estimates $net [expr {$latest + $stage}]
        set stack [lrange $stack 0 end-1]
    }
    return [dict get $estimates $root]
}

proc eco::carried_arrival {net exclude} {
    variable new_inputs
    variable new_flop_outputs
    variable new_block_outputs
    variable old_flops
    variable old_blocks
    variable flop_pairs
    variable downstream
    variable clock_to_q
    upvar #0 ::eco::new_value new_value
    if {[string match const* $net] || $net eq ""} {
        return 0.0
    }
    if {[dict exists $new_inputs $net]} {
        set bterm [$::block findBTerm $net]
        return [expr {$bterm eq "NULL" || [$bterm getNet] eq "NULL" ? 0.0 : [window_arrival [[$bterm getNet] getName]]}]
    }
    if {[dict exists $new_flop_outputs $net]} {
        lassign [dict get $new_flop_outputs $net] name pin
        if {![dict exists $flop_pairs $name]} {
            return $clock_to_q
        }
        set outs [lindex [dict get $old_flops [dict get $flop_pairs $name]] 3]
        return [expr {[dict exists $outs $pin] ? [window_arrival [dict get $outs $pin]] : $clock_to_q}]
    }
    if {[dict exists $new_block_outputs $net]} {
        lassign [dict get $new_block_outputs $net] name pin
        set outs [lindex [dict get $old_blocks $name] 2]
        return [expr {[dict exists $outs $pin] ? [window_arrival [dict get $outs $pin]] : 0.0}]
    }
    if {![info exists new_value($net)]} {
        return ""
    }
    foreach twin [shareable $net] {
        if {![dict exists $downstream $twin] && ![dict exists $exclude $twin]} {
            return [window_arrival $twin]
        }
    }
    return ""
}

# Whether a new net, through the given number of added gates, reaches the
# target early enough: its estimated arrival against the target's required
# time less the setup margin.
proc eco::in_time {net gates limit exclude {memo estimates}} {
    variable stage
    if {$limit eq ""} {
        return 1
    }
    return [expr {[estimate $net $exclude $memo] + $gates * $stage <= $limit}]
}

# Copying the cone of every changed endpoint would copy all logic after a
# change, which here is most of the coalescer. A routed net is therefore
# first mended where it stands. Each routed net before changed endpoints,
# those before the most first, has the loads that see it flipped on every
# pattern, which shows the patterns where it must change to mend endpoints
# and those where it must keep its value to spoil none. A net of the patched
# netlist that gives those changes, taken as it is or through an XOR, or a
# few of them ORed or ANDed with the routed net, is then substituted, the
# cheapest first, and the search stops after the given number of flipped
# nets, so that it ends at the same point however busy the machine. Returns the
# substitutions as routed net -> {new nets, inverted, operation}, and leaves
# in eco::downstream every net after them, which the patch must not share,
# and in eco::mended the endpoints they mend.
proc eco::rectify {old new pairs changed flip_limit} {
    upvar #0 ::eco::old_value old_value ::eco::new_value new_value
    variable old_order
    variable substituted [dict create]
    variable current [dict create]
    variable drives [dict create]
    variable downstream [dict create]
    variable mended [dict create]
    variable planned [dict create]
    variable inverted_planned [dict create]
    variable cones [dict create]
    variable sharing
    array unset sharing
    variable gates [dict get $old gates]
    variable new_gates [dict get $new gates]
    variable position [dict create]
    variable readers [dict create]
    index_values

    # what the arrival estimates of new nets read
    variable new_inputs [dict get $new inputs]
    variable new_flop_outputs [dict create]
    variable new_block_outputs [dict create]
    variable old_flops [dict get $old flops]
    variable old_blocks [dict get $old blocks]
    variable flop_pairs $pairs
    variable late [dict create]
    variable estimates [dict create]
    variable arrival
    variable stage
    dict for {name record} [dict get $new flops] {
        dict for {pin net} [lindex $record 3] {
            dict set new_flop_outputs $net [list $name $pin]
        }
    }
    dict for {name record} [dict get $new blocks] {
        dict for {pin net} [lindex $record 2] {
            dict set new_block_outputs $net [list $name $pin]
        }
    }
    set refused 0
    variable early_estimates [dict create]
    set unreachable [dict create]

    set index 0
    foreach net $old_order {
        dict set position $net [incr index]
    }
    dict for {net record} $gates {
        foreach input [lindex $record 2] {
            dict lappend readers $input $net
        }
    }

    # endpoints of the routed netlist by net, and what the changed ones want
    set endpoints [dict create]
    dict for {name record} [dict get $old flops] {
        dict for {pin net} [lindex $record 2] {
            dict lappend endpoints $net [list flop $name $pin]
        }
    }
    dict for {name record} [dict get $old blocks] {
        dict for {pin net} [lindex $record 1] {
            dict lappend endpoints $net [list block $name $pin]
        }
    }
    dict for {port net} [dict get $old outputs] {
        dict lappend endpoints $net [list port $port {}]
    }
    set wanted [dict create]
    set wanted_net [dict create]
    set endpoint_net [dict create]
    foreach change $changed {
        lassign $change kind name pin net
        set id [list $kind [expr {$kind eq "flop" ? [dict get $pairs $name] : $name}] $pin]
        dict set wanted $id $new_value($net)
        dict set wanted_net $id $net
    }
    dict for {net ids} $endpoints {
        foreach id $ids {
            if {[dict exists $wanted $id]} {
                dict set endpoint_net $id $net
            }
        }
    }

    # routed nets before changed endpoints, by how many they reach
    set reach [dict create]
    dict for {id net} $endpoint_net {
        set seen [dict create]
        set stack [list $net]
        while {[llength $stack]} {
            set net [lindex $stack end]
            set stack [lrange $stack 0 end-1]
            if {[dict exists $seen $net] || [string match const* $net]} continue
            dict set seen $net 1
            dict lappend reach $net $id
            if {[dict exists $gates $net]} {
                lappend stack {*}[lindex [dict get $gates $net] 2]
            }
        }
    }
    set targets {}
    dict for {net ids} $reach {
        lappend targets [list $net [llength $ids] [expr {[dict exists $position $net] ? [dict get $position $net] : 0}]]
    }
    set targets [lsort -integer -decreasing -index 1 [lsort -integer -decreasing -index 2 $targets]]

    # A net before many endpoints may mend one of them where a net nearer
    # the change mends a whole group, so the passes take the largest groups
    # first. A net is flipped again only if it last served enough endpoints.
    set start [clock seconds]
    set flips 0
    set trials 0
    set served [dict create]
    set tried [dict create]
    foreach least {64 16 4 1} {
        foreach entry $targets {
            set target [lindex $entry 0]
            if {[dict size $mended] == [dict size $wanted] || $flips >= $flip_limit} break
            if {[dict exists $substituted $target]} continue
            if {[dict exists $served $target] && [dict get $served $target] < $least} continue
            # Until a substitution is accepted, a target that reached its
            # options and kept none would do the same again.
            if {[dict exists $tried $target] && [dict get $tried $target] == [dict size $substituted]} continue
            set open 0
            foreach id [dict get $reach $target] {
                if {![dict exists $mended $id]} {
                    incr open
                }
            }
            if {$open < $least} continue

            # A target that no new net before its open endpoints reaches in
            # time is not flipped. Estimates without the loop exclusion are
            # early, so this drops no admissible target, and since mended
            # endpoints and shared nets only grow, a target dropped stays so.
            if {[dict exists $unreachable $target]} continue
            set limit [deadline $target]
            if {$limit ne ""} {
                set reachable 0
                set seen [dict create]
                foreach id [dict get $reach $target] {
                    if {[dict exists $mended $id]} continue
                    foreach net [new_cone [dict get $wanted_net $id]] {
                        if {[dict exists $seen $net]} continue
                        dict set seen $net 1
                        if {[info exists new_value($net)] && [in_time $net 1 $limit {} early_estimates]} {
                            set reachable 1
                            break
                        }
                    }
                    if {$reachable} break
                }
                if {!$reachable} {
                    dict set unreachable $target 1
                    continue
                }
            }

            # Patterns where the target must change (flips) and must not (keeps).
            # An endpoint that the target sees only in part still gains where it
            # does, which lets one change of several be made at a time.
            set value [present $target]
            set outcome [propagate $target [expr {~$value}] 5000]
            if {![llength $outcome]} continue
            incr flips
            set trial [lindex $outcome 0]
            set keeps 0
            set needs {}
            dict for {net result} $trial {
                if {![dict exists $endpoints $net]} continue
                set seen [expr {$result ^ [present $net]}]
                foreach id [dict get $endpoints $net] {
                    if {[dict exists $wanted $id] && ![dict exists $mended $id]} {
                        set difference [expr {[present $net] ^ [dict get $wanted $id]}]
                        set keeps [expr {$keeps | ($seen & ~$difference)}]
                        if {($difference & $seen) != 0} {
                            lappend needs $id [expr {$difference & $seen}]
                        }
                    } else {
                        set keeps [expr {$keeps | $seen}]
                    }
                }
            }
            set flips_needed 0
            set targeted {}
            foreach {id difference} $needs {
                if {($difference & ~$keeps) != 0} {
                    set flips_needed [expr {$flips_needed | ($difference & ~$keeps)}]
                    lappend targeted $id
                }
            }
            dict set served $target [llength $targeted]
            if {[llength $targeted] < $least} continue
            dict set tried $target [dict size $substituted]

            # new nets before the targeted endpoints
            set pool [dict create]
            foreach id $targeted {
                foreach net [new_cone [dict get $wanted_net $id]] {
                    if {[info exists new_value($net)]} {
                        dict set pool $net 1
                    }
                }
            }

            # A new net in place of the target, or XORed with it, must give
            # exactly the flips. ORed or ANDed with the target, up to three new
            # nets may share them.
            # Every candidate must also meet the timing bound: each source
            # through the gates added for it, and for an OR, AND or XOR the
            # target itself through the new gate, by the required time of the
            # target less the margin.
            set after [lindex $outcome 2]
            set estimates [dict create]
            set combining [expr {$limit eq "" || [window_arrival $target] + $stage <= $limit}]
            set rising [expr {($flips_needed & $value) == 0}]
            set falling [expr {($flips_needed & ~$value) == 0}]
            set options {}
            set ors {}
            set ands {}
            set sources {}
            foreach net [dict keys $pool] {
                if {[in_time $net 1 $limit $after]} {
                    lappend sources $net
                } else {
                    incr refused
                }
            }
            foreach net $sources {
                foreach inverted {0 1} {
                    set candidate [expr {$inverted ? ~$new_value($net) : $new_value($net)}]
                    if {($flips_needed & ~($candidate ^ $value)) == 0 && ($keeps & ($candidate ^ $value)) == 0} {
                        lappend options [list [list $net] [list $inverted] replace [expr {1 + [inverter_cost $net $inverted]}]]
                    }
                    if {$rising && ($flips_needed & $candidate) != 0 && ($keeps & ~$value & $candidate) == 0} {
                        if {$combining && [in_time $net [expr {1 + $inverted}] $limit $after]} {
                            lappend ors [list $net $inverted $candidate]
                        } else {
                            incr refused
                        }
                    }
                    if {$falling && ($flips_needed & ~$candidate) != 0 && ($keeps & $value & ~$candidate) == 0} {
                        if {$combining && [in_time $net [expr {1 + $inverted}] $limit $after]} {
                            lappend ands [list $net $inverted [expr {~$candidate}]]
                        } else {
                            incr refused
                        }
                    }
                    if {!$rising && !$falling && ($flips_needed & ~$candidate) == 0 && ($keeps & $candidate) == 0} {
                        if {$combining} {
                            lappend options [list [list $net] [list $inverted] xor 1]
                        } else {
                            incr refused
                        }
                    }
                }
            }
            foreach operation {or and} parts [list $ors $ands] {
                set chosen [cover $flips_needed $parts $after]
                if {[llength $chosen]} {
                    set inverters [tcl::mathop::+ {*}[lmap part $chosen { inverter_cost {*}[lrange $part 0 1] }]]
                    lappend options [list [lmap part $chosen { lindex $part 0 }] [lmap part $chosen { lindex $part 1 }] $operation [expr {1 + $inverters}]]
                }
            }
            if {![llength $options]} continue

            # Each option costs the gates it copies and adds, and a replaced net
            # loses its driver. It must cost no more than copying the endpoints
            # that it mends, which also loses a driver.
            set copying [expr {[dict size [copy_cone [lmap id $targeted { dict get $wanted_net $id }] 2000 {}]] + 1}]
            set costed {}
            foreach option $options {
                lassign $option sources inverted operation gates_added
                set cost [expr {[dict size [copy_cone $sources $copying $after]] + $gates_added}]
                if {$cost <= $copying} {
                    lappend costed [list $sources $inverted $operation $cost]
                }
            }
            foreach option [lrange [lsort -integer -index 3 $costed] 0 4] {
                lassign $option sources inverted operation cost
                incr trials
                set substitution [list $sources $inverted $operation]
                if {[try_substitution $target $substitution $endpoints $wanted]} {
                    set reached [reach_time $target $substitution $after]
                    set early_estimates [dict create]
                    set delay [expr {$reached - ([dict exists $arrival $target] ? [dict get $arrival $target] : 0.0)}]
                    foreach net [dict keys $after] {
                        if {![dict exists $late $net] || [dict get $late $net] < $delay} {
                            dict set late $net $delay
                        }
                    }
                    dict for {name copy} [copy_cone $sources 100000 $after] {
                        dict set planned $copy 1
                    }
                    foreach source $sources flip $inverted {
                        if {$flip && $operation ne "xor"} {
                            dict set inverted_planned $source 1
                        }
                    }
                    set names [lmap source $sources flip $inverted { expr {$flip ? "~$source" : $source} }]
                    puts "eco: $target $operation [join $names {, }], [llength $targeted] endpoints, cost $cost, at [expr {[clock seconds] - $start}] s"
                    break
                }
            }
        }
    }
    set count [dict create]
    dict for {target substitution} $substituted {
        dict incr count [lindex $substitution 2]
    }
    puts "eco: [dict size $substituted] substitutions ($count) mend [dict size $mended] of [dict size $wanted] changed endpoints, $flips nets flipped, $trials trials, [expr {[clock seconds] - $start}] s"
    puts "eco: the timing bound refused $refused candidates, and [dict size $unreachable] targets that no new net reaches in time"

    # Twins that later substitutions put behind them are no longer shared, so
    # each substitution is estimated again with the final sharing.
    set over 0
    dict for {target substitution} $substituted {
        set estimates [dict create]
        set limit [deadline $target]
        if {$limit eq ""} continue
        set reached [reach_time $target $substitution {}]
        if {$reached > $limit} {
            puts [format "eco: %s reaches its target at %.1f ps against %.1f ps with the final sharing" $target $reached $limit]
            incr over
        }
    }
    puts "eco: $over substitutions over the bound with the final sharing"
    return $substituted
}

# Estimated arrival at a substituted net's loads: the latest source through
# its added gates, and for a combining gate the net's own arrival through it.
proc eco::reach_time {target substitution exclude} {
    variable stage
    lassign $substitution sources inverted operation
    set reached [expr {$operation eq "replace" ? 0.0 : [window_arrival $target] + $stage}]
    foreach source $sources flip $inverted {
        set gates [expr {$flip && $operation ni {replace xor} ? 2 : 1}]
        set reached [expr {max($reached, [estimate $source $exclude] + $gates * $stage)}]
    }
    return $reached
}

proc eco::inverter_cost {net inverted} {
    variable inverted_planned
    return [expr {$inverted && ![dict exists $inverted_planned $net]}]
}

proc eco::ones {value} {
    variable width
    return [string length [string map {0 ""} [format %llb [expr {$value & ((1 << $width) - 1)}]]]]
}

# New nets whose sets (the patterns where each gives a flip) together hold
# every flip, at most three, taken greedily by flips covered per gate copied.
proc eco::cover {flips parts exclude} {
    set chosen {}
    set remaining $flips
    set costs [dict create]
    while {[llength $chosen] < 3} {
        set complete {}
        set best {}
        set best_score 0
        foreach part $parts {
            lassign $part net inverted set
            set covered [expr {$set & $remaining}]
            if {$covered == 0} continue
            if {![dict exists $costs $net]} {
                dict set costs $net [dict size [copy_cone [list $net] 400 $exclude]]
            }
            set cost [expr {[dict get $costs $net] + [inverter_cost $net $inverted]}]
            if {$covered == $remaining} {
                if {![llength $complete] || $cost < [lindex $complete 1]} {
                    set complete [list $part $cost]
                }
                continue
            }
            set score [expr {double([ones $covered]) / (1 + $cost)}]
            if {$score > $best_score} {
                set best $part
                set best_score $score
            }
        }
        if {[llength $complete]} {
            lappend chosen [lindex $complete 0]
            return $chosen
        }
        if {![llength $best]} break
        lappend chosen $best
        set remaining [expr {$remaining & ~[lindex $best 2]}]
    }
    return {}
}

# A substitution stands if it mends or improves at least one changed
# endpoint, makes none of them wrong on a pattern where it was right, and
# leaves every other endpoint as it was.
proc eco::try_substitution {target substitution endpoints wanted} {
    variable substituted
    variable current
    variable drives
    variable downstream
    variable mended
    upvar #0 ::eco::old_value old_value

    set drive [present $target]
    set outcome [propagate $target [combine $substitution $drive] 20000]
    if {![llength $outcome]} {
        return 0
    }
    lassign $outcome trial trial_drives after

    set fixed {}
    set improved 0
    dict for {net result} $trial {
        if {![dict exists $endpoints $net]} continue
        foreach id [dict get $endpoints $net] {
            if {![dict exists $wanted $id]} {
                if {$result != $old_value($net)} {
                    return 0
                }
                continue
            }
            set before [expr {[present $net] ^ [dict get $wanted $id]}]
            set difference [expr {$result ^ [dict get $wanted $id]}]
            if {($difference & ~$before) != 0} {
                return 0
            }
            if {$difference == 0 && ![dict exists $mended $id]} {
                lappend fixed $id
            } elseif {$difference != $before} {
                set improved 1
            }
        }
    }
    if {![llength $fixed] && !$improved} {
        return 0
    }
    dict set substituted $target $substitution
    dict set drives $target $drive
    dict for {net result} $trial {
        if {$net ne $target && ![dict exists $substituted $net]} {
            dict set current $net $result
        }
    }
    dict for {net result} $trial_drives {
        dict set drives $net $result
    }
    foreach net [dict keys $after] {
        dict set downstream $net 1
    }
    foreach id $fixed {
        dict set mended $id 1
    }
    return 1
}
