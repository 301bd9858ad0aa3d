# No make target runs or sources this file now. It runs at commit 086df66,
# where it stands as flow/eco/place.tcl and flow/eco/patch.tcl's substitution
# search uses it.
#
# Start locations of the ECO's new cells in the kept room, before the
# legalizer. Each new cell moves, a few rounds over, to the mean location of
# the cells that share its signal nets (nets of up to `fanout` pins), clamped
# to the room and put on a site of a row. A cell whose nets reach only other
# new cells follows them, so that chains of new gates gather near the old
# cells they connect to, instead of lying where a spread over the room put
# them. Cells in `keep` stay where they are.
proc eco::start_locations {block cells keep room rounds fanout} {
    lassign $room left bottom right top
    set row [lindex [$block getRows] 0]
    set row_height [[$row getSite] getHeight]
    set site_width [[$row getSite] getWidth]
    lassign [$row getOrigin] origin_x origin_y
    set kept {}
    foreach inst $keep {
        dict set kept $inst 1
    }
    set moved 0
    for {set round 0} {$round < $rounds} {incr round} {
        foreach inst $cells {
            if {[dict exists $kept $inst]} continue
            set sum_x 0.0
            set sum_y 0.0
            set count 0
            foreach iterm [$inst getITerms] {
                set net [$iterm getNet]
                if {$net eq "NULL" || [$net getSigType] ni {SIGNAL}} continue
                set pins [$net getITerms]
                if {[llength $pins] > $fanout} continue
                foreach other $pins {
                    set other_inst [$other getInst]
                    if {$other_inst eq $inst} continue
                    lassign [$other_inst getLocation] x y
                    set sum_x [expr {$sum_x + $x}]
                    set sum_y [expr {$sum_y + $y}]
                    incr count
                }
            }
            if {!$count} continue
            set width [[$inst getMaster] getWidth]
            set x [expr {min(max(int($sum_x / $count), $left), $right - $width)}]
            set y [expr {min(max(int($sum_y / $count), $bottom), $top - $row_height)}]
            set x [expr {$origin_x + (($x - $origin_x + $site_width - 1) / $site_width) * $site_width}]
            set y [expr {$origin_y + (($y - $origin_y + $row_height - 1) / $row_height) * $row_height}]
            if {$x + $width > $right} {
                incr x [expr {-$site_width}]
            }
            if {$y + $row_height > $top} {
                incr y [expr {-$row_height}]
            }
            $inst setLocation $x $y
            incr moved
        }
    }
    return $moved
}

# The start locations above pile new cells against the room's side nearest
# the logic they join: r25's first route of such a room left 2,635 router
# markers after four passes, in cells stacked at full density. Here the room
# is cut into bins of `rows` rows by `width` um; a bin takes new cells up to
# `density` of the area that old cells leave free in it, and a cell whose bin
# is full goes to the nearest bin with room, at the bin's lower left corner
# plus its own offset within the bin, for the legalizer to finish.
proc eco::spread_locations {block cells keep room rows width density} {
    lassign $room left bottom right top
    set row [lindex [$block getRows] 0]
    set row_height [[$row getSite] getHeight]
    set site_width [[$row getSite] getWidth]
    lassign [$row getOrigin] origin_x origin_y
    set dbu [$block getDbUnitsPerMicron]
    set bin_width [expr {int($width * $dbu / $site_width) * $site_width}]
    set bin_height [expr {$rows * $row_height}]
    set first_x [expr {$origin_x + (($left - $origin_x + $site_width - 1) / $site_width) * $site_width}]
    set first_y [expr {$origin_y + (($bottom - $origin_y + $row_height - 1) / $row_height) * $row_height}]
    set columns [expr {max(1, ($right - $first_x) / $bin_width)}]
    set lines [expr {max(1, ($top - $first_y) / $bin_height)}]
    set is_cell {}
    foreach inst $cells {
        dict set is_cell $inst 1
    }
    # free area of each bin: its area less the old cells in it
    set free {}
    for {set i 0} {$i < $columns} {incr i} {
        for {set j 0} {$j < $lines} {incr j} {
            dict set free $i,$j [expr {$density * double($bin_width) * $bin_height}]
        }
    }
    foreach inst [$block getInsts] {
        if {[dict exists $is_cell $inst]} continue
        set cell [$inst getBBox]
        if {[$cell xMax] <= $left || [$cell xMin] >= $right || [$cell yMax] <= $bottom || [$cell yMin] >= $top} continue
        set i [expr {min($columns - 1, max(0, ([$cell xMin] - $first_x) / $bin_width))}]
        set j [expr {min($lines - 1, max(0, ([$cell yMin] - $first_y) / $bin_height))}]
        dict set free $i,$j [expr {[dict get $free $i,$j] - double([$cell getDX]) * [$cell getDY]}]
    }
    set kept {}
    foreach inst $keep {
        dict set kept $inst 1
    }
    # kept cells take their bins' area first
    foreach inst $keep {
        set cell [$inst getBBox]
        set i [expr {min($columns - 1, max(0, ([$cell xMin] - $first_x) / $bin_width))}]
        set j [expr {min($lines - 1, max(0, ([$cell yMin] - $first_y) / $bin_height))}]
        dict set free $i,$j [expr {[dict get $free $i,$j] - double([$cell getDX]) * [$cell getDY]}]
    }
    set moved 0
    foreach inst $cells {
        if {[dict exists $kept $inst]} continue
        set master [$inst getMaster]
        set area [expr {double([$master getWidth]) * [$master getHeight]}]
        lassign [$inst getLocation] x y
        set i0 [expr {min($columns - 1, max(0, ($x - $first_x) / $bin_width))}]
        set j0 [expr {min($lines - 1, max(0, ($y - $first_y) / $bin_height))}]
        set best ""
        for {set reach 0} {$reach < $columns + $lines && $best eq ""} {incr reach} {
            set best_distance ""
            for {set i [expr {$i0 - $reach}]} {$i <= $i0 + $reach} {incr i} {
                if {$i < 0 || $i >= $columns} continue
                set rest [expr {$reach - abs($i - $i0)}]
                foreach j [lsort -unique [list [expr {$j0 - $rest}] [expr {$j0 + $rest}]]] {
                    if {$j < 0 || $j >= $lines} continue
                    if {[dict get $free $i,$j] >= $area} {
                        set best $i,$j
                        break
                    }
                }
                if {$best ne ""} break
            }
        }
        if {$best eq ""} {
            error "eco: the room has no bin left for [$inst getName]"
        }
        dict set free $best [expr {[dict get $free $best] - $area}]
        lassign [split $best ,] i j
        if {$i != $i0 || $j != $j0} {
            set offset_x [expr {min($bin_width - [$master getWidth], max(0, $x - $first_x - $i0 * $bin_width))}]
            set offset_y [expr {min($bin_height - $row_height, max(0, $y - $first_y - $j0 * $bin_height))}]
            set new_x [expr {$first_x + $i * $bin_width + ($offset_x / $site_width) * $site_width}]
            set new_y [expr {$first_y + $j * $bin_height + ($offset_y / $row_height) * $row_height}]
            $inst setLocation $new_x $new_y
            incr moved
        }
    }
    return $moved
}
