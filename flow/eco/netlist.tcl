namespace eval eco {
    variable width 65536
    variable anchors {}
    variable colors {}
    variable models {}
}

# Random bit vectors, one per key, the same for both netlists in a session.
# Values are evaluated as unbounded two's complement integers, so the bits above
# the width add the pattern in which every leaf is 0. A wide vector is joined
# from 64-bit words in halves, since Tcl parses a long number in quadratic
# time; for the same reason a value is never turned into a string.
# The words are the AES-128-CTR key stream of ECO_SEED, so that a run with the
# same seed draws the same patterns.
proc eco::random_bits {} {
    variable width
    variable source
    if {![info exists source]} {
        set seed [expr {[info exists ::env(ECO_SEED)] ? $::env(ECO_SEED) : 1}]
        if {![string is digit -strict $seed]} {
            error "eco: ECO_SEED $seed is not a whole number"
        }
        set key [format %032llx $seed]
        set source [open "|openssl enc -aes-128-ctr -nosalt -K $key -iv [string repeat 0 32] -in /dev/zero" rb]
        puts "eco: random patterns from seed $seed"
    }
    binary scan [read $source [expr {$width / 8}]] wu* words
    set span 64
    while {[llength $words] > 1} {
        set joined {}
        foreach {low high} $words {
            lappend joined [expr {($high << $span) | $low}]
        }
        set words $joined
        set span [expr {2 * $span}]
    }
    return [lindex $words 0]
}

# A value as a dict key: its low 128 bits, so a lookup must still compare the
# whole value.
proc eco::key {value} {
    return [format %llx [expr {$value & 0xffffffffffffffffffffffffffffffff}]]
}

# the random vector of a flop's key, drawn once a session
proc eco::anchor {key} {
    variable anchors
    if {![dict exists $anchors $key]} {
        dict set anchors $key [random_bits]
    }
    return [dict get $anchors $key]
}

proc eco::color_value {key} {
    variable colors
    if {![dict exists $colors $key]} {
        dict set colors $key [random_bits]
    }
    return [dict get $colors $key]
}

proc eco::expression {function} {
    set body [string map {! ~ * & + |} $function]
    regsub -all {\m([A-Za-z_][A-Za-z0-9_]*)\M} $body {$\1} body
    regsub -all {\m1\M} $body {(-1)} body
    return $body
}

# Kind, pins and functions of a master. A cell whose outputs all have functions
# of its inputs is a gate; one whose functions name an internal state (IQ, IQN)
# is a flop; anything else (macros, clock gates) is a block, seen by its pins.
proc eco::model {master_name} {
    variable models
    if {[dict exists $models $master_name]} {
        return [dict get $models $master_name]
    }
    set master [[ord::get_db] findMaster $master_name]
    if {$master eq "NULL"} {
        error "eco: no master $master_name in the database"
    }
    set inputs {}
    set outputs {}
    foreach mterm [$master getMTerms] {
        if {[$mterm getSigType] in {POWER GROUND}} continue
        if {[$mterm getIoType] eq "OUTPUT"} {
            lappend outputs [$mterm getName]
        } else {
            lappend inputs [$mterm getName]
        }
    }
    set functions {}
    set cell [lindex [get_lib_cells -quiet */$master_name] 0]
    if {$cell ne ""} {
        set ports [$cell liberty_port_iterator]
        while {[$ports has_next]} {
            set port [$ports next]
            set function [$port function]
            if {$function ne ""} {
                dict set functions [$port bus_name] $function
            }
        }
        $ports finish
    }

    set kind gate
    if {![llength $outputs]} {
        set kind none
    }
    foreach pin $outputs {
        if {![dict exists $functions $pin]} {
            set kind block
            break
        }
        set names [regexp -all -inline {[A-Za-z_][A-Za-z0-9_]*} [dict get $functions $pin]]
        foreach name $names {
            if {$name ni $inputs} {
                set kind [expr {$name in {IQ IQN IQNN} ? "flop" : "block"}]
            }
        }
        if {$kind ne "gate"} break
    }

    set gates {}
    set states {}
    foreach pin $outputs {
        if {$kind eq "gate"} {
            set function [dict get $functions $pin]
            set used [lsort -unique [regexp -all -inline {[A-Za-z_][A-Za-z0-9_]*} $function]]
            proc ::eco::gate::$master_name/$pin $used "expr {[expression $function]}"
            dict set gates $pin [list ::eco::gate::$master_name/$pin $used $function]
        } elseif {$kind eq "flop"} {
            dict set states $pin [expression [dict get $functions $pin]]
        }
    }
    set model [dict create kind $kind inputs $inputs outputs $outputs gates $gates states $states]
    dict set models $master_name $model
    return $model
}
namespace eval eco::gate {}

# A netlist as the comparison sees it:
#   gates    output net -> {master pin {input nets}}
#   flops    instance -> {master clock ends outs}
#   blocks   instance -> {master ends outs}
#   inputs   port -> net, outputs port -> net
# where ends and outs are dicts of pin -> net. Flops leave out their clock and
# scan pins, which the comparison treats apart.
proc eco::empty_netlist {} {
    return [dict create gates {} flops {} blocks {} inputs {} outputs {} src {}]
}

proc eco::add_instance {netlist_var name master pins} {
    upvar $netlist_var netlist
    set model [model $master]
    set kind [dict get $model kind]
    if {$kind eq "none"} return
    switch $kind {
        gate {
            foreach {pin record} [dict get $model gates] {
                if {![dict exists $pins $pin]} continue
                lassign $record function used
                set nets [lmap input $used { expr {[dict exists $pins $input] ? [dict get $pins $input] : ""} }]
                dict set netlist gates [dict get $pins $pin] [list $master $pin $nets $name]
            }
        }
        flop {
            set ends {}
            set outs {}
            set clock ""
            dict for {pin net} $pins {
                if {$pin in [dict get $model outputs]} {
                    dict set outs $pin $net
                } elseif {$pin eq "CLK"} {
                    set clock $net
                } elseif {$pin ni {SE SI}} {
                    dict set ends $pin $net
                }
            }
            dict set netlist flops $name [list $master $clock $ends $outs]
        }
        block {
            set ends {}
            set outs {}
            dict for {pin net} $pins {
                if {$pin in [dict get $model outputs]} {
                    dict set outs $pin $net
                } elseif {$pin ni {CLK clk}} {
                    dict set ends $pin $net
                }
            }
            dict set netlist blocks $name [list $master $ends $outs]
        }
    }
}

# the routed database
proc eco::read_database {block} {
    set netlist [empty_netlist]
    foreach inst [$block getInsts] {
        set pins {}
        foreach iterm [$inst getITerms] {
            set net [$iterm getNet]
            if {$net eq "NULL" || [$net getSigType] in {POWER GROUND}} continue
            dict set pins [[$iterm getMTerm] getName] [$net getName]
        }
        add_instance netlist [string map {\\ ""} [$inst getName]] [[$inst getMaster] getName] $pins
    }
    foreach bterm [$block getBTerms] {
        set net [$bterm getNet]
        if {$net eq "NULL" || [$net getSigType] in {POWER GROUND}} continue
        dict set netlist [expr {[$bterm getIoType] eq "OUTPUT" ? "outputs" : "inputs"}] [$bterm getName] [$net getName]
    }
    return $netlist
}

# a flat netlist as Yosys writes it, with the source of each instance
proc eco::read_verilog_netlist {path} {
    set netlist [empty_netlist]
    set file [open $path]
    set src ""
    set name ""
    while {[gets $file line] >= 0} {
        if {[regexp {^\s*\(\* src = "([^"]*)" \*\)} $line -> src]} {
            continue
        }
        if {[regexp {^\s*(input|output)\s+(?:\[(\d+):(\d+)\]\s+)?(\S+);} $line -> direction high low port]} {
            set bits [expr {$high eq "" ? [list $port] : [lmap bit [range $low $high] { string cat $port \[ $bit \] }]}]
            foreach bit $bits {
                dict set netlist [expr {$direction eq "output" ? "outputs" : "inputs"}] $bit $bit
            }
            continue
        }
        if {[regexp {^  (\S+) (\\\S+ |\S+) \($} $line -> master name]} {
            set name [string trim [string map {\\ ""} $name]]
            set pins {}
            continue
        }
        if {$name ne "" && [regexp {^\s*\.(\S+?)\((.*)\),?$} $line -> pin value]} {
            set value [string trim $value]
            if {[string match "\{*" $value]} {
                set bits [lmap bit [split [string trim $value "{} "] ,] { net_name $bit }]
                set index [llength $bits]
                foreach bit $bits {
                    dict set pins "$pin\[[incr index -1]\]" $bit
                }
            } elseif {$value ne ""} {
                dict set pins $pin [net_name $value]
            }
            continue
        }
        if {$name ne "" && [regexp {^\s*\);} $line]} {
            add_instance netlist $name $master $pins
            if {$src ne ""} {
                dict set netlist src $name $src
            }
            set name ""
            set src ""
        }
    }
    close $file
    return $netlist
}

proc eco::net_name {text} {
    set text [string trim $text]
    if {[regexp {^\d+'[bh]([01])$} $text -> bit]} {
        return "const$bit"
    }
    return [string map {\\ ""} $text]
}

proc eco::range {low high} {
    set values {}
    for {set bit $low} {$bit <= $high} {incr bit} {
        lappend values $bit
    }
    return $values
}

# gates in an order where each comes after the gates that drive its inputs
proc eco::gate_order {netlist} {
    set gates [dict get $netlist gates]
    set order {}
    set done [dict create]
    foreach net [dict keys $gates] {
        if {[dict exists $done $net]} continue
        set stack [list $net]
        while {[llength $stack]} {
            set top [lindex $stack end]
            if {[dict exists $done $top]} {
                set stack [lrange $stack 0 end-1]
                continue
            }
            set pending {}
            foreach input [lindex [dict get $gates $top] 2] {
                if {[dict exists $gates $input] && ![dict exists $done $input]} {
                    lappend pending $input
                }
            }
            if {[llength $pending]} {
                if {[llength $stack] > [dict size $gates]} {
                    error "eco: combinational loop through $top"
                }
                lappend stack {*}$pending
                continue
            }
            dict set done $top 1
            lappend order $top
            set stack [lrange $stack 0 end-1]
        }
    }
    return $order
}

# Values of every net, given a value for the state of each flop. Ports and
# block outputs take the value of their name, which both netlists share.
proc eco::evaluate {netlist order states array_name} {
    upvar #0 $array_name value
    array unset value
    set value(const0) 0
    set value(const1) -1
    dict for {port net} [dict get $netlist inputs] {
        set value($net) [anchor port:$port]
    }
    dict for {name record} [dict get $netlist blocks] {
        lassign $record master ends outs
        dict for {pin net} $outs {
            set value($net) [anchor block:$name/$pin]
        }
    }
    dict for {name record} [dict get $netlist flops] {
        lassign $record master clock ends outs
        set IQ [dict get $states $name]
        set IQN [expr {~$IQ}]
        set IQNN $IQ
        set model [model $master]
        dict for {pin net} $outs {
            set value($net) [expr [dict get $model states $pin]]
        }
    }
    set gates [dict get $netlist gates]
    foreach net $order {
        lassign [dict get $gates $net] master pin inputs
        set arguments {}
        foreach input $inputs {
            lappend arguments [expr {[info exists value($input)] ? $value($input) : 0}]
        }
        set value($net) [::eco::gate::$master/$pin {*}$arguments]
    }
}

# Nets driven by ports and block outputs
proc eco::sources {netlist} {
    set found {}
    dict for {port net} [dict get $netlist inputs] {
        dict set found $net port:$port
    }
    dict for {name record} [dict get $netlist blocks] {
        dict for {pin net} [lindex $record 2] {
            dict set found $net block:$name
        }
    }
    return $found
}

# The clock source of a flop: the clock gate or port that its clock net leads
# back to through buffers and inverters. The tree clones a gate whose flops lie
# far apart (flow/clock_tree.tcl names the copies NAME_clone_N); each copy has
# the gate's inputs, so it counts as the gate itself.
proc eco::clock_source {netlist sources net} {
    set gates [dict get $netlist gates]
    set inverted 0
    for {set step 0} {$step < 64} {incr step} {
        if {[dict exists $sources $net]} {
            regsub {_clone_[0-9]+$} [dict get $sources $net] "" source
            return "$source:$inverted"
        }
        if {![dict exists $gates $net]} {
            return none
        }
        lassign [dict get $gates $net] master pin inputs
        lassign [dict get [model $master] gates $pin] procedure used function
        if {[llength $used] != 1 || $function ni [list $used "!$used"]} {
            return "gate:$master"
        }
        if {[string index $function 0] eq "!"} {
            set inverted [expr {!$inverted}]
        }
        set net [lindex $inputs 0]
    }
    return none
}

# Old line -> new line for the lines that a patch leaves as they are.
proc eco::line_map {old new} {
    set lines {}
    if {![file exists $new]} {
        return $lines
    }
    set count [llength [split [string trimright [read_text $old] \n] \n]]
    if {[catch {exec diff $old $new} output]} {
        if {![regexp {^\d} $output]} {
            error "eco: diff $old $new: $output"
        }
    } else {
        set output ""
    }
    set old_line 1
    set shift 0
    foreach line [split $output \n] {
        if {![regexp {^(\d+)(?:,(\d+))?([acd])(\d+)(?:,(\d+))?$} $line -> old_first old_last change new_first new_last]} continue
        if {$old_last eq ""} { set old_last $old_first }
        if {$new_last eq ""} { set new_last $new_first }
        set unchanged_end [expr {$change eq "a" ? $old_first : $old_first - 1}]
        for {} {$old_line <= $unchanged_end} {incr old_line} {
            dict set lines $old_line [expr {$old_line + $shift}]
        }
        set old_span [expr {$change eq "a" ? 0 : $old_last - $old_first + 1}]
        set new_span [expr {$change eq "d" ? 0 : $new_last - $new_first + 1}]
        incr old_line $old_span
        incr shift [expr {$new_span - $old_span}]
    }
    for {} {$old_line <= $count} {incr old_line} {
        dict set lines $old_line [expr {$old_line + $shift}]
    }
    return $lines
}

proc eco::read_text {path} {
    set file [open $path]
    set text [read $file]
    close $file
    return $text
}

# A source attribute as file:line.column, with an old line moved to where the
# patch put it; a line that the patch changed has no match.
proc eco::source_key {src maps} {
    set parts {}
    foreach location [split $src |] {
        if {![regexp {([^/]+\.s?v):(\d+)\.(\d+)} $location -> file line column]} {
            lappend parts $location
            continue
        }
        if {$maps ne ""} {
            if {![dict exists $maps $file $line]} {
                lappend parts "$file:changed$line"
                continue
            }
            set line [dict get $maps $file $line]
        }
        lappend parts "$file:$line.$column"
    }
    return [join $parts |]
}

# Cells added, removed, resized and moved against the snapshot of the
# database the ECO started from, and the cells in that snapshot.
proc eco::count_changes {block snapshot} {
    set before {}
    set file [open $snapshot]
    while {[gets $file line] >= 0} {
        lassign $line name master x y
        dict set before $name [list $master $x $y]
    }
    close $file
    set added 0
    set resized 0
    set moved 0
    set kept {}
    foreach inst [$block getInsts] {
        set master [$inst getMaster]
        set signals 0
        foreach mterm [$master getMTerms] {
            if {[$mterm getSigType] ni {POWER GROUND}} {
                incr signals
            }
        }
        if {!$signals} continue
        set name [$inst getName]
        if {![dict exists $before $name]} {
            incr added
            continue
        }
        dict set kept $name 1
        lassign [dict get $before $name] old_master x y
        if {$old_master ne [$master getName]} {
            incr resized
        }
        if {[list $x $y] ne [$inst getLocation]} {
            incr moved
        }
    }
    set removed [expr {[dict size $before] - [dict size $kept]}]
    return [list $added $removed $resized $moved [dict size $before]]
}

proc eco::count_line {counts} {
    lassign $counts added removed resized moved total
    return [format "eco: cells added %d, removed %d, resized %d, moved %d, of %d (%.2f%%)" \
        $added $removed $resized $moved $total [expr {100.0 * ($added + $removed + $resized + $moved) / $total}]]
}

# whether any signal net has routed wires
proc eco::routed {block} {
    foreach net [$block getNets] {
        if {[$net getSigType] ni {POWER GROUND CLOCK} && [$net getWire] ne "NULL"} {
            return 1
        }
    }
    return 0
}
