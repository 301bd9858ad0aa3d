# detailed route of the patched nets, fill and supplies
read_db $::env(ECO_RESULTS)/1_patch.odb
set block [ord::get_db_block]
set results $::env(ECO_RESULTS)

# The detailed route of the whole block peaked at 41 GB, so this one starts
# only when the machine has the memory to spare.
regexp -line {^Mem:\s+(\d+)\s+(\d+)\s+(\d+)\s+(\d+)\s+(\d+)\s+(\d+)} [exec free -g] -> total used free shared cache available
puts "eco: $available GB available for the detailed route"
if {$available <= $::env(ECO_ROUTE_MEMORY_GB)} {
    error "eco: detailed route not started, $available GB available against more than $::env(ECO_ROUTE_MEMORY_GB) GB needed"
}

# Pins named by an earlier attempt that stopped on DRT-1231 (a pin without an
# access point) have their nets' wires removed, and the route runs again.
# flow/eco.mk takes the pins from that attempt's log, since the error that
# detailed_route returns names only the code.
set retry $results/2_route_pins.txt
if {[file exists $retry]} {
    set file [open $retry]
    set names [lsearch -all -inline -not -exact [split [string trim [read $file]] \n] ""]
    close $file
    set stripped 0
    foreach name $names {
        set iterm [$block findITerm $name]
        if {$iterm eq "NULL"} {
            error "eco: no pin $name in the design"
        }
        set net [$iterm getNet]
        if {$net ne "NULL" && [$net getWire] ne "NULL"} {
            odb::dbWire_destroy [$net getWire]
            incr stripped
        }
    }
    puts "eco: wires of $stripped nets on [llength $names] pins from the last attempt removed"
}

source [file join [file dirname [file normalize [info script]]] .. ndr_spacing.tcl]
raise_ndr_spacing eco

# The router can lay a new wire closer to the clock trunk's 96 nm wide M6
# wire than the 72 nm that the spacing table asks beside a wire wider than
# 33 nm, and report no marker. Each net routed here whose global route uses
# M6 or M7, the trunk's layers, takes a rule of the layer's width with that
# wide-wire spacing there, so that its own wires keep off the trunk; the
# other layers keep their own rules (a spacing of 0). Nets that stay below M6
# keep the default rule, which routes several times faster.
set tech [[ord::get_db] getTech]
set dbu [$block getDbUnitsPerMicron]
set spaced [odb::dbTechNonDefaultRule_create $block eco_trunk_spacing]
foreach layer [$tech getLayers] {
    if {[$layer getType] ne "ROUTING"} continue
    set layer_rule [odb::dbTechLayerRule_create $spaced $layer]
    $layer_rule setWidth [$layer getWidth]
    if {[$layer getName] in {M6 M7}} {
        # the table's spacing beside a wire of twice the layer's width (its
        # step lies above 33 nm; at 33 nm the database returns the narrow 32)
        set wide [expr {2 * [$layer getWidth]}]
        set spacing [$layer getSpacing $wide]
        if {[$layer hasV55SpacingRules]} {
            set spacing [expr {max($spacing, [$layer findV55Spacing $wide [expr {1000 * $dbu}]])}]
        }
        if {$spacing <= [$layer getSpacing]} {
            error "eco: the spacing table of [$layer getName] asks no more beside a wide wire ($spacing)"
        }
        $layer_rule setSpacing $spacing
        set spaced_spacing($layer) $spacing
    } else {
        $layer_rule setSpacing 0
    }
}
set spaced_nets 0
foreach net [$block getNets] {
    if {[$net isSpecial] || [$net getSigType] ni {SIGNAL CLOCK} || [$net getWire] ne "NULL"} continue
    if {[llength [$net getITerms]] + [llength [$net getBTerms]] < 2} continue
    if {[$net getNonDefaultRule] ne "NULL"} continue
    set high 0
    foreach guide [$net getGuides] {
        if {[[$guide getLayer] getName] in {M6 M7}} {
            set high 1
            break
        }
    }
    if {!$high} continue
    $net setNonDefaultRule $spaced
    incr spaced_nets
}
puts "eco: $spaced_nets nets to route on M6 or M7 take rule eco_trunk_spacing ([join [lmap layer [array names spaced_spacing] { format "%s %d nm" [$layer getName] [expr {$spaced_spacing($layer) * 1000 / $dbu}] }] {, }])"

set_thread_count $::env(ECO_THREADS)
set_routing_layers -signal M2-M7 -clock M4-M7
if {[catch {
    detailed_route -output_drc $results/2_route_drc.rpt -droute_end_iter 20 -verbose 1
} message]} {
    if {[string match *DRT-1231* $message]} {
        puts "eco: retry after DRT-1231"
        exit 3
    }
    error $message
}

set markers 0
if {[file exists $results/2_route_drc.rpt]} {
    set file [open $results/2_route_drc.rpt]
    set markers [regexp -all -line {^\s*violation type} [read $file]]
    close $file
}
puts "eco: $markers router markers left"

# fill and supplies
filler_placement $::env(ECO_FILL_CELLS)
global_connect

write_db $results/6_final.odb

set physical {}
foreach lib [[ord::get_db] getLibs] {
    foreach master [$lib getMasters] {
        set signals 0
        foreach mterm [$master getMTerms] {
            if {[$mterm getSigType] ni {POWER GROUND}} {
                incr signals
            }
        }
        if {!$signals} {
            lappend physical [$master getName]
        }
    }
}
write_verilog -remove_cells $physical $results/6_final.v

# the DEF for streaming, without the routing obstructions, as the flow writes it
foreach obstruction [$block getObstructions] {
    odb::dbObstruction_destroy $obstruction
}
write_def $results/6_final.def
