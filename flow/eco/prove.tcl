# Proof of the patch: every endpoint of the patched database against the
# patched netlist, formally, since random patterns can agree where two
# functions differ. Both netlists go into one combinational miter, with
# ports, block outputs and the states of paired flops as shared inputs; it is
# written as Verilog, turned into an AIG by Yosys, and ABC's &fraig reduces
# every output that it proves constant 0. An output it leaves, proven
# different or undecided within the conflict limit, counts as differing. A
# tool that fails stops the patch.

namespace eval eco {
    variable prove_templates {}
}

# a Verilog expression for a Liberty function, with %N$s for the Nth input in
# the order of `used`
proc eco::prove_template {function used} {
    set body [string map {! ~ * & + |} $function]
    set index 0
    set names {}
    foreach pin $used {
        incr index
        dict set names $pin "%$index\$s"
    }
    set pieces {}
    set start 0
    foreach range [regexp -all -indices -inline {\m[A-Za-z_0-9][A-Za-z0-9_]*\M} $body] {
        lassign $range first last
        set token [string range $body $first $last]
        if {$token in {0 1}} {
            set text "1'b$token"
        } elseif {[dict exists $names $token]} {
            set text [dict get $names $token]
        } else {
            error "eco: prove: pin $token of '$function' is not among $used"
        }
        append pieces [string range $body $start [expr {$first - 1}]] $text
        set start [expr {$last + 1}]
    }
    append pieces [string range $body $start end]
    return $pieces
}

# Writes the gates of one netlist into the miter file, their nets named with
# prefix. Flop outputs come from the state inputs.
proc eco::prove_netlist {file netlist prefix state_keys} {
    variable prove_templates
    variable prove_inputs
    set name_of [dict create const0 "1'b0" const1 "1'b1"]
    dict for {port net} [dict get $netlist inputs] {
        dict set name_of $net [prove_input port:$port]
    }
    dict for {name record} [dict get $netlist blocks] {
        dict for {pin net} [lindex $record 2] {
            dict set name_of $net [prove_input block:$name/$pin]
        }
    }
    set count 0
    dict for {net record} [dict get $netlist gates] {
        if {![dict exists $name_of $net]} {
            dict set name_of $net ${prefix}[incr count]
        }
    }
    dict for {name record} [dict get $netlist flops] {
        lassign $record master clock ends outs
        set state [prove_input [dict get $state_keys $name]]
        set states [dict get [model $master] states]
        dict for {pin net} $outs {
            if {![dict exists $name_of $net]} {
                dict set name_of $net ${prefix}[incr count]
            }
            # the model's state expressions read $IQ, $IQN or $IQNN
            set expression [string map [list {$IQNN} $state {$IQN} "~$state" {$IQ} $state] [dict get $states $pin]]
            regsub -all {\(-1\)} $expression "1'b1" expression
            puts $file "  assign [dict get $name_of $net] = $expression;"
        }
    }
    dict for {net record} [dict get $netlist gates] {
        lassign $record master pin inputs
        set key $master/$pin
        if {![dict exists $prove_templates $key]} {
            lassign [dict get [model $master] gates $pin] procedure used function
            dict set prove_templates $key [prove_template $function $used]
        }
        set arguments [lmap input $inputs {
            expr {[dict exists $name_of $input] ? [dict get $name_of $input] : "1'b0"}
        }]
        puts $file "  assign [dict get $name_of $net] = [format [dict get $prove_templates $key] {*}$arguments];"
    }
    return $name_of
}

proc eco::prove_input {key} {
    variable prove_inputs
    if {![dict exists $prove_inputs $key]} {
        dict set prove_inputs $key i[dict size $prove_inputs]
    }
    return [dict get $prove_inputs $key]
}

# The endpoints, as eco::changes lists them, that are not proven equal:
# {kind name pin net-in-new-netlist}.
proc eco::prove {old new pairs work conflicts} {
    variable prove_inputs [dict create]
    file mkdir $work
    set old_keys {}
    set new_keys {}
    dict for {new_name old_name} $pairs {
        dict set new_keys $new_name pair:$new_name
        dict set old_keys $old_name pair:$new_name
    }
    dict for {name record} [dict get $new flops] {
        if {![dict exists $new_keys $name]} {
            dict set new_keys $name new:$name
        }
    }
    dict for {name record} [dict get $old flops] {
        if {![dict exists $old_keys $name]} {
            dict set old_keys $name old:$name
        }
    }

    set body [open $work/miter_body.v w]
    set old_names [prove_netlist $body $old o $old_keys]
    set new_names [prove_netlist $body $new n $new_keys]

    # endpoint pairs, as eco::changes takes them
    set endpoints {}
    set sides {}
    dict for {name record} [dict get $new flops] {
        lassign $record master clock ends outs
        if {![dict exists $pairs $name]} continue
        set old_ends [lindex [dict get $old flops [dict get $pairs $name]] 2]
        dict for {pin net} $ends {
            set before [expr {[dict exists $old_ends $pin] ? [dict get $old_ends $pin] : ""}]
            lappend endpoints [list flop $name $pin $net]
            lappend sides [list $before $net]
        }
    }
    dict for {name record} [dict get $new blocks] {
        set old_ends [lindex [dict get $old blocks $name] 1]
        dict for {pin net} [lindex $record 1] {
            set before [expr {[dict exists $old_ends $pin] ? [dict get $old_ends $pin] : ""}]
            lappend endpoints [list block $name $pin $net]
            lappend sides [list $before $net]
        }
    }
    dict for {port net} [dict get $new outputs] {
        if {[string match scan_out* $port]} continue
        lappend endpoints [list port $port {} $net]
        lappend sides [list [dict get $old outputs $port] $net]
    }
    # Each output is ORed with the input `guard`, so that none is a constant
    # unless it differs on every pattern; a proven output reduces to guard.
    set guard [prove_input guard]
    set index 0
    set listing [open $work/outputs.txt w]
    foreach side $sides {
        puts $listing "[format d%07d $index] [lindex $endpoints $index]"
        lassign $side before after
        set left [expr {[dict exists $old_names $before] ? [dict get $old_names $before] : "1'b0"}]
        set right [expr {[dict exists $new_names $after] ? [dict get $new_names $after] : "1'b0"}]
        puts $body "  assign [format d%07d $index] = ($left ^ $right) | $guard;"
        incr index
    }
    close $listing
    close $body

    set file [open $work/miter.v w]
    puts $file "// written by flow/eco/prove.tcl: the patched database (o) against the patched netlist (n)"
    puts $file "module eco_miter ("
    set ports {}
    foreach input [dict values $prove_inputs] {
        lappend ports "  input $input"
    }
    for {set k 0} {$k < $index} {incr k} {
        lappend ports "  output [format d%07d $k]"
    }
    puts $file [join $ports ",\n"]
    puts $file ");"
    foreach name [concat [dict values $old_names] [dict values $new_names]] {
        if {[regexp {^[on]\d+$} $name]} {
            puts $file "  wire $name;"
        }
    }
    set body [open $work/miter_body.v]
    fcopy $body $file
    close $body
    puts $file "endmodule"
    close $file
    file delete $work/miter_body.v
    puts "eco: prove: miter of [llength $endpoints] endpoints over [dict size $prove_inputs] inputs"

    exec yosys -q -l $work/yosys.log -p "read_verilog $work/miter.v; hierarchy -top eco_miter; proc; opt_clean; techmap; aigmap; opt_clean; write_aiger -map $work/miter.map $work/miter.aig" >@ stdout 2>@ stderr
    exec yosys-abc -c "&r $work/miter.aig; &st; &fraig -x -C $conflicts; &w $work/proven.aig" > $work/abc.log 2>@ stderr

    # output index -> name, and the guard's literal
    set map [open $work/miter.map]
    set output_names {}
    set guard_literal ""
    while {[gets $map line] >= 0} {
        if {[regexp {^input (\d+) 0 (\S+)$} $line -> position name]} {
            if {$name eq $guard} {
                set guard_literal [expr {2 * ($position + 1)}]
            }
        } elseif {[regexp {^output (\d+) 0 (\S+)$} $line -> position name]} {
            dict set output_names $position $name
        } else {
            error "eco: prove: unparsed line in miter.map: $line"
        }
    }
    close $map
    if {$guard_literal eq ""} {
        error "eco: prove: the guard input is missing from miter.map"
    }
    set aig [open $work/proven.aig rb]
    if {![regexp {^aig (\d+) (\d+) (\d+) (\d+) (\d+)$} [gets $aig] -> maximum inputs latches outputs ands]} {
        close $aig
        error "eco: prove: proven.aig has no binary AIGER header"
    }
    if {$outputs != [llength $endpoints] || $latches != 0} {
        close $aig
        error "eco: prove: proven.aig has $outputs outputs and $latches latches for [llength $endpoints] endpoints"
    }
    set differs {}
    set proven 0
    for {set position 0} {$position < $outputs} {incr position} {
        set literal [string trim [gets $aig]]
        if {![string is integer -strict $literal]} {
            close $aig
            error "eco: prove: unparsed output line $position in proven.aig"
        }
        # outputs keep their sorted names, d0000000 first
        if {[dict exists $output_names $position] && [dict get $output_names $position] ne [format d%07d $position]} {
            close $aig
            error "eco: prove: output $position of miter.map is [dict get $output_names $position]"
        }
        if {$literal == $guard_literal} {
            incr proven
        } else {
            lappend differs [lindex $endpoints $position]
        }
    }
    close $aig
    puts "eco: prove: $proven of $outputs endpoints proven equal, [llength $differs] differ or are undecided"
    return $differs
}
