set results [expr {[info exists ::env(FLOW_RESULTS)] ? $::env(FLOW_RESULTS) : "build/flow/results/asap7/nqe/base"}]
set database [expr {[info exists ::env(PICTURE_ODB)] ? $::env(PICTURE_ODB) : "$results/3_place.odb"}]
set picture [expr {[info exists ::env(PICTURE)] ? $::env(PICTURE) : "[file dirname $results]/nqe_layout.png"}]
read_db $database
set block [ord::get_db_block]
set die [$block getDieArea]

# The picture is drawn here rather than by the GUI, whose image writer fails
# without a display. One byte a pixel into a palette, 800 pixels wide.
set palette {
    background {255 255 255}
    core       {235 235 235}
    blockage   {250 236 170}
    cell       {120 190 120}
    flop       {40 110 60}
    gate       {230 120 20}
    macro      {150 150 165}
    pin        {200 30 30}
    trunk      {200 0 0}
    branch     {0 70 220}
    repeater   {0 170 200}
    gated      {160 0 160}
    leaf       {90 90 90}
    new        {210 0 120}
}
if {[info exists ::env(PICTURE_CLOCK)]} {
    set palette [dict replace $palette cell {215 230 215} flop {195 215 195} gate {240 205 170}]
}
set colour {}
set index 0
foreach {name rgb} $palette {
    dict set colour $name $index
    incr index
}
set width 800
set scale [expr {double($width) / [$die dx]}]
set height [expr {int(ceil([$die dy] * $scale))}]
set pixels [lrepeat $height [lrepeat $width 0]]

proc fill {box name} {
    global pixels scale width height colour
    set left [expr {max(0, int([$box xMin] * $scale))}]
    set right [expr {min($width - 1, max($left, int([$box xMax] * $scale) - 1))}]
    set top [expr {max(0, $height - 1 - int([$box yMax] * $scale))}]
    set bottom [expr {min($height - 1, max($top, $height - 1 - int([$box yMin] * $scale)))}]
    set value [dict get $colour $name]
    for {set row $top} {$row <= $bottom} {incr row} {
        for {set column $left} {$column <= $right} {incr column} {
            lset pixels $row $column $value
        }
    }
}

fill [$block getCoreArea] core
foreach blockage [$block getBlockages] {
    fill [$blockage getBBox] blockage
}
# With PICTURE_SNAPSHOT naming an ECO's list of the frozen cells
# (0_cells.txt), the cells that the ECO added are drawn in their own colour.
set frozen {}
if {[info exists ::env(PICTURE_SNAPSHOT)]} {
    set file [open $::env(PICTURE_SNAPSHOT)]
    while {[gets $file line] >= 0} {
        dict set frozen [lindex $line 0] 1
    }
    close $file
}
foreach inst [$block getInsts] {
    set master [[$inst getMaster] getName]
    if {[dict size $frozen] && ![dict exists $frozen [$inst getName]] && ![regexp {^(TAPCELL|FILL|DECAP)} $master]} {
        fill [$inst getBBox] new
    } elseif {[[$inst getMaster] isBlock]} {
        fill [$inst getBBox] macro
    } elseif {[string match SDF* $master] || [string match DFF* $master]} {
        fill [$inst getBBox] flop
    } elseif {[string match ICG* $master]} {
        fill [$inst getBBox] gate
    } elseif {![regexp {^(TAPCELL|FILL|DECAP)} $master]} {
        fill [$inst getBBox] cell
    }
}
foreach bterm [$block getBTerms] {
    if {[$bterm getSigType] in {POWER GROUND}} continue
    foreach bpin [$bterm getBPins] {
        fill [$bpin getBBox] pin
    }
}

# With PICTURE_CLOCK set, each clock net is drawn as lines from its driver to
# its loads, coloured by its place in the tree, over pale cells.
proc line {x0 y0 x1 y1 name} {
    global pixels scale width height colour
    set value [dict get $colour $name]
    set c0 [expr {int($x0 * $scale)}]
    set r0 [expr {$height - 1 - int($y0 * $scale)}]
    set c1 [expr {int($x1 * $scale)}]
    set r1 [expr {$height - 1 - int($y1 * $scale)}]
    set steps [expr {max(abs($c1 - $c0), abs($r1 - $r0), 1)}]
    for {set step 0} {$step <= $steps} {incr step} {
        set column [expr {$c0 + ($c1 - $c0) * $step / $steps}]
        set row [expr {$r0 + ($r1 - $r0) * $step / $steps}]
        if {$column >= 0 && $column < $width && $row >= 0 && $row < $height} {
            lset pixels $row $column $value
        }
    }
}

proc middle {box} {
    return [list [expr {([$box xMin] + [$box xMax]) / 2}] [expr {([$box yMin] + [$box yMax]) / 2}]]
}

if {[info exists ::env(PICTURE_CLOCK)]} {
    set order {leaf gated repeater branch trunk}
    set nets [dict create]
    foreach net [$block getNets] {
        if {[$net getSigType] ne "CLOCK" && ![string match nqe_clock* [$net getName]]} continue
        set driver ""
        foreach iterm [$net getITerms] {
            if {[$iterm isOutputSignal]} {
                set driver $iterm
            }
        }
        if {$driver eq ""} continue
        set name [[$driver getInst] getName]
        set master [[[$driver getInst] getMaster] getName]
        if {[string match nqe_clock_trunk* $name]} {
            set kind trunk
        } elseif {[string match nqe_clock_level* $name]} {
            set kind branch
        } elseif {[string match nqe_clock_repeater* $name]} {
            set kind repeater
        } elseif {[string match ICG* $master]} {
            set kind gated
        } else {
            set kind leaf
        }
        dict lappend nets $kind [list $driver $net]
    }
    foreach kind $order {
        if {![dict exists $nets $kind]} continue
        foreach entry [dict get $nets $kind] {
            lassign $entry driver net
            lassign [middle [[$driver getInst] getBBox]] x0 y0
            foreach iterm [$net getITerms] {
                if {![$iterm isInputSignal]} continue
                lassign [middle [[$iterm getInst] getBBox]] x1 y1
                line $x0 $y0 $x1 $y1 $kind
            }
        }
    }
}

proc chunk {type data} {
    set body $type$data
    return [binary format I [string length $data]]$body[binary format I [zlib crc32 $body]]
}
set raw ""
foreach row $pixels {
    append raw \x00 [binary format c* $row]
}
set colours ""
foreach {name rgb} $palette {
    append colours [binary format c3 $rgb]
}
set handle [open $picture wb]
puts -nonewline $handle \x89PNG\r\n\x1a\n
puts -nonewline $handle [chunk IHDR [binary format IIccccc $width $height 8 3 0 0 0]]
puts -nonewline $handle [chunk PLTE $colours]
puts -nonewline $handle [chunk IDAT [zlib compress $raw 9]]
puts -nonewline $handle [chunk IEND ""]
close $handle
puts "layout picture: $picture, $width x $height pixels, [file size $picture] bytes"
