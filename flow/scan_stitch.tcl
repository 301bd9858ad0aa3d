global block dbu
set block [ord::get_db_block]
set dbu [[[ord::get_db] getTech] getDbUnitsPerMicron]
set chains $::env(SCAN_CHAINS)

set flops {}
foreach inst [$block getInsts] {
    if {[string match SDFH* [[$inst getMaster] getName]]} {
        lassign [$inst getLocation] x y
        lappend flops [list $x $y $inst]
    }
}
set flops [lsort -integer -index 0 $flops]
set count [llength $flops]
if {$count < $chains} {
    error "scan_stitch.tcl: $count scan flops for $chains chains"
}

proc port_net {name} {
    set bterm [$::block findBTerm $name]
    if {$bterm eq "NULL"} {
        error "scan_stitch.tcl: no port $name"
    }
    set net [$bterm getNet]
    if {$net eq "NULL"} {
        set net [odb::dbNet_create $::block $name]
        $bterm connect $net
    }
    return $net
}

# An input port may already have its buffer from the flow's port buffering.
proc input_net {name} {
    set net [port_net $name]
    foreach iterm [$net getITerms] {
        set inst [$iterm getInst]
        if {[$iterm isInputSignal] && [string match BUF* [[$inst getMaster] getName]]} {
            foreach output [$inst getITerms] {
                if {[$output isOutputSignal] && [$output getNet] ne "NULL"} {
                    return [$output getNet]
                }
            }
        }
    }
    return $net
}

proc driver_of {net} {
    foreach iterm [$net getITerms] {
        if {[$iterm isOutputSignal]} {
            return $iterm
        }
    }
    return NULL
}

# The RTL ties scan_out low. The tie goes, and a buffer at the port takes the
# chain's last flop, so that the port load stays off the chain.
proc drive_port {chain net} {
    set name "scan_out\[$chain\]"
    set port_net [port_net $name]
    set driver [driver_of $port_net]
    if {$driver ne "NULL" && [string match BUF* [[[$driver getInst] getMaster] getName]]} {
        set buffer [$driver getInst]
        set input [$buffer findITerm A]
        set old [$input getNet]
        $input disconnect
        $input connect $net
        if {$old ne "NULL" && [llength [$old getITerms]] == 1} {
            set tie [[driver_of $old] getInst]
            odb::dbInst_destroy $tie
            odb::dbNet_destroy $old
        }
        return
    }
    if {$driver ne "NULL"} {
        set tie [$driver getInst]
        if {![string match TIE* [[$tie getMaster] getName]]} {
            error "scan_stitch.tcl: $name is driven by [$tie getName]"
        }
        odb::dbInst_destroy $tie
    }
    set buffer [odb::dbInst_create $::block [[ord::get_db] findMaster BUFx2_ASAP7_75t_L] "scan_out_buffer_$chain"]
    [$buffer findITerm A] connect $net
    [$buffer findITerm Y] connect $port_net
    set box [[lindex [[$::block findBTerm $name] getBPins] 0] getBBox]
    $buffer setLocation [$box xMin] [expr {max([$box yMin], [[$::block getCoreArea] yMin])}]
    $buffer setPlacementStatus PLACED
}

# Chain n takes the n-th sixteenth of the flops by x, within one flop of the
# others. It climbs the western half of its stripe and comes down the eastern
# one, so that it starts and ends at its pins on the south edge.
set first 0
for {set chain 0} {$chain < $chains} {incr chain} {
    set length [expr {$count / $chains + ($chain < $count % $chains ? 1 : 0)}]
    set stripe [lrange $flops $first [expr {$first + $length - 1}]]
    incr first $length
    set half [expr {$length / 2}]
    set up [lsort -integer -index 1 [lrange $stripe 0 [expr {$half - 1}]]]
    set down [lsort -integer -decreasing -index 1 [lrange $stripe $half end]]

    set previous [input_net "scan_in\[$chain\]"]
    foreach flop [concat $up $down] {
        set inst [lindex $flop 2]
        [$inst findITerm SI] connect $previous
        set output [$inst findITerm QN]
        set previous [$output getNet]
        if {$previous eq "NULL"} {
            set previous [odb::dbNet_create $block "scan_chain_${chain}_[$inst getName]"]
            $output connect $previous
        }
    }
    drive_port $chain $previous
    puts "scan: chain $chain has $length flops"
}

# repair buffers join the supply nets
global_connect
