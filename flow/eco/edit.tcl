# Each vector's count and timer registers are cleared, and its pending bit
# set, at their D pins, so that the frozen next-state logic stays whole and
# the new gates sit beside the registers they serve.

# gates
proc edit_gate {master name inputs {spot ""}} {
    global block
    set inst [new_instance $master $name]
    foreach {pin net} $inputs {
        if {[$inst findITerm $pin] eq "NULL"} {
            error "eco: $master has no pin $pin"
        }
        attach [$inst findITerm $pin] $net
    }
    set output [new_net]
    attach [$inst findITerm Y] $output
    if {$spot ne ""} {
        dict set ::edit_spots $inst $spot
    }
    return $output
}

# a gate between a pin and the net it reads, placed beside the pin's cell
proc edit_splice {iterm master name pin inputs} {
    set old [$iterm getNet]
    set net [edit_gate $master $name [list $pin $old {*}$inputs] [[$iterm getInst] getLocation]]
    attach $iterm $net
    return $net
}

# registers by name, without the cell type that synthesis appends
set edit_registers {}
dict for {name inst} $instances {
    if {[regexp {^(.*)\$_[A-Z0-9_]+$} $name -> register]} {
        dict set edit_registers $register $inst
    }
}

proc edit_instance {name} {
    global edit_registers instances
    if {[dict exists $edit_registers $name]} {
        return [dict get $edit_registers $name]
    }
    if {[dict exists $instances $name]} {
        return [dict get $instances $name]
    }
    error "eco: no cell $name"
}

proc edit_output {name} {
    set inst [edit_instance $name]
    set net [[$inst findITerm QN] getNet]
    if {$net eq "NULL"} {
        error "eco: [$inst getName] has no QN net"
    }
    return $net
}

proc edit_centre {insts} {
    set sum_x 0
    set sum_y 0
    foreach inst $insts {
        lassign [$inst getLocation] x y
        incr sum_x $x
        incr sum_y $y
    }
    set count [llength $insts]
    return [list [expr {$sum_x / $count}] [expr {$sum_y / $count}]]
}

set edit_spots {}
set room_centre [list $room_x $room_y]

# each vector's count and timer registers
set vectors [llength [dict keys $edit_registers {u_coalescer.pending\[*}]]
if {$vectors == 0} {
    error "eco: no pending bit of the coalescer"
}
set cores {}
for {set vector 0} {$vector < $vectors} {incr vector} {
    set registers($vector) {}
    foreach kind {count timer} {
        for {set bit 0} {$bit < 8} {incr bit} {
            lappend registers($vector) [edit_instance "u_coalescer.vector\[$vector\].$kind\[$bit\]"]
        }
    }
    if {[llength $registers($vector)] != 16} {
        error "eco: vector $vector has [llength $registers($vector)] count and timer registers"
    }
    set core($vector) [edit_centre $registers($vector)]
    lappend cores [list $vector {*}$core($vector)]
}
set config_spot [edit_centre [list [edit_instance u_config.own_valid] [edit_instance u_poster.held\[0\]\[63\]]]]

# Each new flop sits beside a register of a free clock leaf near its vector,
# one new flop on a leaf, so that the leaf's wire gains a pin and no long
# branch, whose slew would break the clock slew limit. The flop's output and
# D gate reach the vector over data wires. Pairs of flop and leaf are taken
# nearest first.
set leaf_pairs {}
dict for {name flop} $new_flops {
    if {[regexp {disabled\[(\d+)\]} $name -> vector]} {
        set target $core($vector)
    } else {
        set target $config_spot
    }
    lassign $target target_x target_y
    set source [eco::clock_source $new $new_sources [lindex [dict get $new flops $name] 1]]
    foreach leaf [dict keys [dict get $leaves $source]] {
        set net [$block findNet $leaf]
        set nearest ""
        foreach iterm [$net getITerms] {
            if {[$iterm getIoType] ne "INPUT"} continue
            lassign [[$iterm getInst] getLocation] x y
            set distance [expr {abs($x - $target_x) + abs($y - $target_y)}]
            if {$nearest eq "" || $distance < [lindex $nearest 0]} {
                set nearest [list $distance $x $y]
            }
        }
        if {$nearest ne ""} {
            lappend leaf_pairs [list {*}$nearest $name $leaf]
        }
    }
}
set taken {}
set placed {}
set leaf_distances {}
foreach pair [lsort -integer -index 0 $leaf_pairs] {
    lassign $pair distance x y name leaf
    if {[dict exists $taken $leaf] || [dict exists $placed $name]} continue
    set flop [dict get $new_flops $name]
    dict set taken $leaf 1
    dict set placed $name 1
    attach [$flop findITerm CLK] [$block findNet $leaf]
    dict set edit_spots $flop [list $x $y]
    lappend leaf_distances $distance
}
dict for {name flop} $new_flops {
    if {![dict exists $placed $name]} {
        error "eco: no free clock leaf for $name"
    }
}
puts [format "eco: new flops beside a register of their clock leaf, %.1f um from their vector at most" \
    [expr {double([tcl::mathfunc::max {*}$leaf_distances]) / $dbu}]]

# Each new flop joins a scan chain after the nearest flop of that chain. Each
# chain takes as many new flops as keeps the chains within one flop of each
# other, and the nearest pairs go first.
set total [expr {[::tcl::mathop::+ {*}$lengths] + [dict size $new_flops]}]
set chain_count [llength $lengths]
set order {}
for {set index 0} {$index < $chain_count} {incr index} {
    lappend order [list $index [lindex $lengths $index]]
}
set order [lsort -integer -decreasing -index 1 $order]
set quota [lrepeat $chain_count 0]
set rank 0
foreach entry $order {
    lassign $entry index length
    set final [expr {$total / $chain_count + ($rank < $total % $chain_count ? 1 : 0)}]
    lset quota $index [expr {$final - $length}]
    incr rank
}
set ranked {}
dict for {name flop} $new_flops {
    lassign [dict get $edit_spots $flop] x y
    set index 0
    foreach flops $chains {
        set options {}
        foreach inst $flops {
            lassign [$inst getLocation] inst_x inst_y
            lappend options [list [expr {abs($inst_x - $x) + abs($inst_y - $y)}] $inst]
        }
        dict set ranked $name $index [lsort -integer -index 0 $options]
        incr index
    }
}
# A wire from far away gets a repeater every edit_repeat um, so that its
# slew stays within the limit. A chain that passes far from the coalescer
# still takes its share over such a wire.
proc edit_link {net load from to name} {
    global dbu
    lassign $from from_x from_y
    lassign $to to_x to_y
    set distance [expr {abs($to_x - $from_x) + abs($to_y - $from_y)}]
    set stages [expr {int(ceil(double($distance) / ($::edit_repeat * $dbu))) - 1}]
    for {set stage 0} {$stage < $stages} {incr stage} {
        set x [expr {$from_x + ($to_x - $from_x) * $stage / $stages}]
        set y [expr {$from_y + ($to_y - $from_y) * $stage / $stages}]
        set net [edit_gate BUFx4_ASAP7_75t_R ${name}_$stage [list A $net] [list $x $y]]
        incr ::repeaters
    }
    attach $load $net
}
# A new flop hangs on another clock leaf than the flop before it on the
# chain, so its scan input gets a buffer beside it for hold.
proc edit_scan_input {net flop name} {
    set buffered [edit_gate BUFx2_ASAP7_75t_R $name [list A $net] [dict get $::edit_spots $flop]]
    attach [$flop findITerm SI] $buffered
}
set edit_repeat 60
set repeaters 0
set links 0
set used {}
set stitch_distances {}
set left [dict keys $new_flops]
while {[llength $left]} {
    set best ""
    foreach name $left {
        for {set index 0} {$index < $chain_count} {incr index} {
            if {[lindex $quota $index] <= 0} continue
            foreach option [dict get $ranked $name $index] {
                lassign $option distance inst
                if {[dict exists $used $inst]} continue
                if {[llength [scan_hops [[$inst findITerm QN] getNet]]] != 1} {
                    dict set used $inst 1
                    continue
                }
                if {$best eq "" || $distance < [lindex $best 0]} {
                    set best [list $distance $name $index $inst]
                }
                break
            }
        }
    }
    if {$best eq ""} {
        error "eco: no scan chain can take [lindex $left 0]"
    }
    lassign $best distance name index inst
    dict set used $inst 1
    lset quota $index [expr {[lindex $quota $index] - 1}]
    set left [lsearch -all -inline -not -exact $left $name]
    set flop [dict get $new_flops $name]
    set output [[$inst findITerm QN] getNet]
    set spot [dict get $edit_spots $flop]
    foreach iterm [scan_hops $output] {
        edit_link [[$flop findITerm QN] getNet] $iterm $spot [[$iterm getInst] getLocation] eco_scan_[incr links]
    }
    edit_link $output [$flop findITerm SI] [$inst getLocation] $spot eco_scan_[incr links]
    edit_scan_input [[$flop findITerm SI] getNet] $flop eco_scan_hold_$links
    lappend stitch_distances $distance
}
puts [format "eco: new flops stitched into chains %.1f um from their neighbour at most, %d scan repeaters" \
    [expr {double([tcl::mathfunc::max {*}$stitch_distances]) / $dbu}] $repeaters]

# Scan enable comes from the nearest old flop, since the flop before on the
# chain can lie far away.
set created_set {}
foreach inst [dict values $new_flops] {
    dict set created_set $inst 1
}
set scan_flops {}
foreach inst [$block getInsts] {
    if {[string match SDFH* [[$inst getMaster] getName]] && [[$inst findITerm SE] getNet] ne "NULL" && ![dict exists $created_set $inst]} {
        lappend scan_flops $inst
    }
}
dict for {name flop} $new_flops {
    lassign [dict get $edit_spots $flop] x y
    set nearest ""
    foreach other $scan_flops {
        lassign [$other getLocation] other_x other_y
        set distance [expr {abs($other_x - $x) + abs($other_y - $y)}]
        if {$nearest eq "" || $distance < [lindex $nearest 1]} {
            set nearest [list $other $distance]
        }
    }
    attach [$flop findITerm SE] [[[lindex $nearest 0] findITerm SE] getNet]
}

# internal reset: the gate after reset_pipe[1], through any buffer
set net [edit_output u_reset_sync.reset_pipe\[1\]]
while 1 {
    set next ""
    foreach iterm [$net getITerms] {
        if {[$iterm getIoType] ne "INPUT" || [[$iterm getMTerm] getName] in {SI SE}} continue
        set next $iterm
    }
    if {$next eq ""} {
        error "eco: reset_pipe\[1\] reaches no gate"
    }
    set inst [$next getInst]
    set net [[$inst findITerm Y] getNet]
    if {![regexp {^(BUF|HB)} [[$inst getMaster] getName]]} break
}
set reset_root $net
set reset_driver $inst
puts "eco: internal reset on [$reset_root getName], driven by [[$reset_driver getMaster] getName]"

# The reset reaches the new gates over repeaters from its driver at the
# south-west corner, since one buffer there cannot drive the distance within
# the slew limit.
set points {}
for {set vector 0} {$vector < $vectors} {incr vector} {
    lappend points {*}$registers($vector)
}
set reset_spot [edit_centre $points]
set reset_tap [edit_gate BUFx4_ASAP7_75t_R eco_reset_hub [list A $reset_root] $reset_spot]
edit_link $reset_root [[$block findInst eco_reset_hub] findITerm A] [$reset_driver getLocation] $reset_spot eco_reset_link

# config: a type 9 packet taken, and its queue in range
set held_n {}
foreach bit {52 53 54 55 56 57 60 61 62 63} {
    dict set held_n $bit [edit_output "u_poster.held\[0\]\[$bit\]"]
}
set count_n0 [edit_output u_poster.held_count\[0\]]
set count_n1 [edit_output u_poster.held_count\[1\]]
set settle_n0 [edit_output u_config.settle\[0\]]
set settle_n1 [edit_output u_config.settle\[1\]]
set type_ends [edit_gate NOR2x1_ASAP7_75t_R eco_type_ends [list A [dict get $held_n 63] B [dict get $held_n 60]] $config_spot]
set type_middle [edit_gate AND4x1_ASAP7_75t_R eco_type_middle [list A [dict get $held_n 62] B [dict get $held_n 61] C $settle_n0 D $settle_n1] $config_spot]
set held_any [edit_gate NAND2x1_ASAP7_75t_R eco_held_any [list A $count_n0 B $count_n1] $config_spot]
set running [edit_gate INVx1_ASAP7_75t_R eco_running [list A $reset_tap] $config_spot]
set take_vector [edit_gate AND4x1_ASAP7_75t_R eco_take_vector [list A $type_ends B $type_middle C $held_any D $running] $config_spot]
set take_vector_n [edit_gate INVx2_ASAP7_75t_R eco_take_vector_n [list A $take_vector] $config_spot]
set queue_high [edit_gate OA21x2_ASAP7_75t_R eco_queue_high [list A1 [dict get $held_n 54] A2 [dict get $held_n 55] B [dict get $held_n 56]] $config_spot]
set queue_over [edit_gate NOR2x1_ASAP7_75t_R eco_queue_over [list A [dict get $held_n 57] B $queue_high] $config_spot]

# the new flop for a vector write, and the event that a type 9 packet raises
set vector_write [dict get $new_flops {u_config.vector_write$_SDFF_PP0_}]
attach [$vector_write findITerm D] [edit_gate NOR2x1_ASAP7_75t_R eco_vector_write_d [list A $take_vector_n B $queue_over] [dict get $edit_spots $vector_write]]
edit_splice [[edit_instance u_config.own_valid] findITerm D] AO22x1_ASAP7_75t_R eco_own_valid B2 [list A1 $take_vector A2 $queue_over B1 $take_vector_n]
edit_splice [[edit_instance u_config.own_data\[15\]] findITerm D] AND2x2_ASAP7_75t_R eco_own_data_15 A [list B $take_vector_n]
edit_splice [[edit_instance u_config.own_data\[14\]] findITerm D] OR2x2_ASAP7_75t_R eco_own_data_14 A [list B $take_vector]
for {set bit 0} {$bit < 6} {incr bit} {
    set flop [edit_instance "u_config.own_data\[$bit\]"]
    set queue_bit [edit_gate INVx1_ASAP7_75t_R eco_queue_$bit [list A [dict get $held_n [expr {52 + $bit}]]] [$flop getLocation]]
    edit_splice [$flop findITerm D] AO22x1_ASAP7_75t_R eco_own_data_$bit B2 [list A1 $take_vector A2 $queue_bit B1 $take_vector_n]
}

# vector number and disable bit of the packet, taken beside their registers
set number {}
set number_n {}
for {set bit 0} {$bit < 6} {incr bit} {
    set flop [edit_instance "u_config.context_queue\[$bit\]"]
    set tap [edit_gate INVx2_ASAP7_75t_R eco_number_tap_$bit [list A [[$flop findITerm QN] getNet]] [$flop getLocation]]
    dict set number $bit $tap
    dict set number_n $bit [edit_gate INVx2_ASAP7_75t_R eco_number_n_$bit [list A $tap] $room_centre]
}
set flop [edit_instance u_config.context_value\[0\]]
set disable [edit_gate INVx2_ASAP7_75t_R eco_disable_tap [list A [[$flop findITerm QN] getNet]] [$flop getLocation]]
set vector_write_n [[$vector_write findITerm QN] getNet]
set write_decode [edit_gate INVx2_ASAP7_75t_R eco_vector_write [list A $vector_write_n] $room_centre]
set write_gates [edit_gate INVx4_ASAP7_75t_R eco_vector_write_gates [list A $vector_write_n] $room_centre]

# sent vector, the one counted this cycle
set sent {}
set sent_n {}
for {set bit 0} {$bit < 6} {incr bit} {
    set flop [edit_instance "u_tx.sent_vector\[$bit\]"]
    set tap [edit_gate INVx2_ASAP7_75t_R eco_sent_tap_$bit [list A [[$flop findITerm QN] getNet]] [$flop getLocation]]
    dict set sent $bit $tap
    dict set sent_n $bit [edit_gate INVx2_ASAP7_75t_R eco_sent_n_$bit [list A $tap] [$flop getLocation]]
}
set flop [edit_instance u_tx.sent_valid]
set sent_valid [edit_gate INVx2_ASAP7_75t_R eco_sent_valid [list A [[$flop findITerm QN] getNet]] [$flop getLocation]]
set sent_spot [edit_centre [lmap bit {0 1 2 3 4 5} { edit_instance "u_tx.sent_vector\[$bit\]" }]]

# one-hot decode in eights and units
set eights [expr {($vectors + 7) / 8}]
for {set high 0} {$high < $eights} {incr high} {
    set literals {}
    foreach bit {3 4 5} pin {B C D} {
        lappend literals $pin [dict get [expr {($high >> ($bit - 3)) & 1 ? $number : $number_n}] $bit]
    }
    set write_high($high) [edit_gate AND4x2_ASAP7_75t_R eco_write_high_$high [list A $write_decode {*}$literals] $room_centre]
    set set_high($high) [edit_gate AND5x2_ASAP7_75t_R eco_set_high_$high [list A $write_decode {*}$literals E $disable] $room_centre]
    set literals {}
    foreach bit {3 4 5} pin {B C D} {
        lappend literals $pin [dict get [expr {($high >> ($bit - 3)) & 1 ? $sent : $sent_n}] $bit]
    }
    set sent_high($high) [edit_gate AND4x2_ASAP7_75t_R eco_sent_high_$high [list A $sent_valid {*}$literals] $sent_spot]
}
for {set low 0} {$low < 8} {incr low} {
    set literals {}
    set sent_literals {}
    foreach bit {0 1 2} pin {A B C} {
        lappend literals $pin [dict get [expr {($low >> $bit) & 1 ? $number : $number_n}] $bit]
        lappend sent_literals $pin [dict get [expr {($low >> $bit) & 1 ? $sent : $sent_n}] $bit]
    }
    set write_low($low) [edit_gate AND3x2_ASAP7_75t_R eco_write_low_$low $literals $room_centre]
    set sent_low($low) [edit_gate AND3x2_ASAP7_75t_R eco_sent_low_$low $sent_literals $sent_spot]
}

# Reset for the new gates, one buffer for about an eighth of the vectors. The
# vectors' registers are grouped by location.
set ordered [lsort -integer -index 2 [lsort -integer -index 1 $cores]]
set groups 8
set per_group [expr {($vectors + $groups - 1) / $groups}]
for {set group 0} {$group < $groups} {incr group} {
    set members [lrange $ordered [expr {$group * $per_group}] [expr {($group + 1) * $per_group - 1}]]
    set points {}
    foreach member $members {
        lappend points [edit_instance "u_coalescer.pending\[[lindex $member 0]\]"]
        lappend points {*}$registers([lindex $member 0])
    }
    set net [edit_gate BUFx4_ASAP7_75t_R eco_reset_$group [list A $reset_tap] [edit_centre $points]]
    foreach member $members {
        set reset_of([lindex $member 0]) $net
    }
}

# Each vector: the disable bit, its value as a packet writes it, a flush of
# counted entries as it is set, and the clear of the count and timer.
for {set vector 0} {$vector < $vectors} {incr vector} {
    set high [expr {$vector / 8}]
    set low [expr {$vector % 8}]
    set spot $core($vector)
    set flop [dict get $new_flops "u_coalescer.disabled\[$vector\]\$_SDFF_PP0_"]
    set disabled_n [[$flop findITerm QN] getNet]
    set write [edit_gate AND2x2_ASAP7_75t_R eco_write_$vector [list A $write_high($high) B $write_low($low)] $spot]
    set write_set_n [edit_gate NAND2x1_ASAP7_75t_R eco_write_set_$vector [list A $set_high($high) B $write_low($low)] $spot]
    set now_n [edit_gate OA21x2_ASAP7_75t_R eco_disabled_now_$vector [list A1 $write A2 $disabled_n B $write_set_n] $spot]
    attach [$flop findITerm D] [edit_gate NOR2x1_ASAP7_75t_R eco_disabled_d_$vector [list A $reset_of($vector) B $now_n] [dict get $edit_spots $flop]]

    set count_n {}
    for {set bit 0} {$bit < 8} {incr bit} {
        lappend count_n [edit_output "u_coalescer.vector\[$vector\].count\[$bit\]"]
    }
    set count_spot [edit_centre [lmap bit {0 1 2 3 4 5 6 7} { edit_instance "u_coalescer.vector\[$vector\].count\[$bit\]" }]]
    set zero_low [edit_gate AND4x1_ASAP7_75t_R eco_zero_low_$vector [list A [lindex $count_n 0] B [lindex $count_n 1] C [lindex $count_n 2] D [lindex $count_n 3]] $count_spot]
    set zero_high [edit_gate AND4x1_ASAP7_75t_R eco_zero_high_$vector [list A [lindex $count_n 4] B [lindex $count_n 5] C [lindex $count_n 6] D [lindex $count_n 7]] $count_spot]
    set flush_n [edit_gate AO21x1_ASAP7_75t_R eco_flush_$vector [list A1 $zero_low A2 $zero_high B $write_set_n] $spot]
    set counted_n [edit_gate NAND2x1_ASAP7_75t_R eco_counted_$vector [list A $sent_high($high) B $sent_low($low)] $spot]
    set clear_n [edit_gate OA21x2_ASAP7_75t_R eco_clear_$vector [list A1 $counted_n A2 $now_n B $flush_n] $spot]

    foreach register $registers($vector) {
        edit_splice [$register findITerm D] AND2x2_ASAP7_75t_SL eco_keep_[string map {. _ [ _ ] _ $ _} [string map {\\ ""} [$register getName]]] A [list B $clear_n]
    }
    set pending [edit_instance "u_coalescer.pending\[$vector\]"]
    set raise [edit_gate NOR2x1_ASAP7_75t_R eco_raise_$vector [list A $clear_n B $reset_of($vector)] [$pending getLocation]]
    edit_splice [$pending findITerm D] OR2x2_ASAP7_75t_R eco_pending_$vector A [list B $raise]
}

# a vector write opens every clock gate of the counters
foreach gate [dict values [dict filter $instances key {u_coalescer.group\[*\].u_clock_gate.u_icg}]] {
    if {[$gate findITerm ENA] eq "NULL"} {
        error "eco: [$gate getName] has no ENA pin"
    }
    set group [lindex [regexp -inline {group\[(\d+)\]} [string map {\\ ""} [$gate getName]]] 1]
    edit_splice [$gate findITerm ENA] OR2x2_ASAP7_75t_R eco_gate_enable_$group A [list B $write_gates]
}

puts "eco: [llength $created] cells made by the edit, [dict size $new_flops] of them new flops"
