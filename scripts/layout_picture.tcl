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
foreach inst [$block getInsts] {
    set master [[$inst getMaster] getName]
    if {[[$inst getMaster] isBlock]} {
        fill [$inst getBBox] macro
    } elseif {[string match SDF* $master] || [string match DFF* $master]} {
        fill [$inst getBBox] flop
    } elseif {[string match ICG* $master]} {
        fill [$inst getBBox] gate
    } elseif {![string match TAPCELL* $master] && ![string match FILL* $master]} {
        fill [$inst getBBox] cell
    }
}
foreach bterm [$block getBTerms] {
    if {[$bterm getSigType] in {POWER GROUND}} continue
    foreach bpin [$bterm getBPins] {
        fill [$bpin getBBox] pin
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
