global block tech dbu halo
set block [ord::get_db_block]
set tech [[ord::get_db] getTech]
set dbu [$tech getDbUnitsPerMicron]
set core [$block getCoreArea]
set core_left [expr {double([$core xMin]) / $dbu}]
set core_bottom [expr {double([$core yMin]) / $dbu}]
set core_right [expr {double([$core xMax]) / $dbu}]
set core_top [expr {double([$core yMax]) / $dbu}]
set core_width [expr {$core_right - $core_left}]

set halo $::env(MACRO_HALO)

proc um {value} {
    return [expr {round($value * $::dbu)}]
}

# The one instance of a master whose name matches the pattern
proc find_macro {master pattern} {
    set found {}
    foreach inst [$::block getInsts] {
        if {[[$inst getMaster] getName] eq $master && [string match $pattern [$inst getName]]} {
            lappend found $inst
        }
    }
    if {[llength $found] != 1} {
        error "macros.tcl: [llength $found] instances of $master match $pattern"
    }
    return [lindex $found 0]
}

proc size_of {master} {
    set master [[ord::get_db] findMaster $master]
    return [list [expr {double([$master getWidth]) / $::dbu}] [expr {double([$master getHeight]) / $::dbu}]]
}

proc signal_pins {master} {
    set count 0
    foreach mterm [[[ord::get_db] findMaster $master] getMTerms] {
        if {[$mterm getSigType] eq "SIGNAL"} {
            incr count
        }
    }
    return $count
}

# The fakeram pins are all on the left edge (R0): MY and R180 turn them to the right.
# place_macro puts the pins on tracks, which can push a macro at the top edge out
# of the core by less than a pitch: it is then lowered by one pitch.
proc put {inst x y orient} {
    place_macro -macro_name [$inst getName] -location [list $x $y] -orientation $orient
    if {[[$inst getBBox] yMax] > [[$::block getCoreArea] yMax]} {
        set pitch [expr {double([[$::tech findLayer M4] getPitch]) / $::dbu}]
        $inst setPlacementStatus NONE
        place_macro -macro_name [$inst getName] -location [list $x [expr {$y - $pitch}]] -orientation $orient
    }
    $inst setPlacementStatus FIRM
    odb::dbBox_create $inst [um $::halo] [um $::halo] [um $::halo] [um $::halo]
}

proc soft_blockage {left bottom right top} {
    set blockage [odb::dbBlockage_create $::block [um $left] [um $bottom] [um $right] [um $top]]
    $blockage setSoft
}

proc partial_blockage {left bottom right top density} {
    set blockage [odb::dbBlockage_create $::block [um $left] [um $bottom] [um $right] [um $top]]
    $blockage setSoft
    $blockage setMaxDensity $density
}

# Pin channel of a bank: one vertical track on M3, M5 or M7 for every pin of both
# macros, so that each signal can leave by the mouth even where routes over the
# macros are taken.
set tracks_per_um 0.0
foreach layer {M3 M5 M7} {
    set tracks_per_um [expr {$tracks_per_um + $dbu / double([[$tech findLayer $layer] getPitchX])}]
}
lassign [size_of fakeram7_64x256] bank_macro_width bank_macro_height
set channel_pins [expr {2 * [signal_pins fakeram7_64x256]}]
set site_width 0.054
set channel [expr {ceil($channel_pins / $tracks_per_um / $site_width) * $site_width}]
puts [format "prefetch pin channel: %d pins, %.1f tracks per um, %.3f um" $channel_pins $tracks_per_um $channel]

# Two rows of two banks, flush with the top and bottom core edges, ending where
# the east region of link registers begins.
set bank_width [expr {2 * $bank_macro_width + $channel}]
set row_width [expr {2 * $bank_width + 2 * $halo}]
set row_right [expr {$core_right - 0.15 * $core_width}]
set row_left [expr {$row_right - $row_width}]
if {$row_left < $core_left + 0.2 * $core_width} {
    error "macros.tcl: the bank rows leave the west region [expr {$row_left - $core_left}] um"
}
set north_row [expr {$core_top - $bank_macro_height}]
set south_row $core_bottom
set mouth_depth 3.0

foreach {bank row column} {0 north 0  1 north 1  2 south 0  3 south 1} {
    set left [expr {$row_left + $column * ($bank_width + 2 * $halo)}]
    set low [find_macro fakeram7_64x256 "*u_bank_${bank}_lo*"]
    set high [find_macro fakeram7_64x256 "*u_bank_${bank}_hi*"]
    set channel_left [expr {$left + $bank_macro_width}]
    set channel_right [expr {$channel_left + $channel}]

    # The data pins sit at the low end of the macro edge, so the south row is
    # flipped to bring them to the mouth. The channel and its mouth are soft
    # blockages: global placement keeps logic out, while the legalizer and the
    # hold repair can still put buffers there.
    if {$row eq "north"} {
        put $low $left $north_row MY
        put $high $channel_right $north_row R0
        soft_blockage $channel_left [expr {$north_row - $mouth_depth}] $channel_right $core_top
    } else {
        put $low $left $south_row R180
        put $high $channel_right $south_row MX
        set mouth [expr {$south_row + $bank_macro_height}]
        soft_blockage $channel_left $south_row $channel_right [expr {$mouth + $mouth_depth}]
    }
}

# tag map at the west end of the centre band, pins facing the dispatch logic
lassign [size_of fakeram7_256x32] tag_width tag_height
set band_bottom [expr {$south_row + $bank_macro_height}]
if {$north_row - $band_bottom < $tag_height + 2 * $halo} {
    error "macros.tcl: the centre band is lower than the tag map"
}
put [find_macro fakeram7_256x32 "*u_tag_map*"] $row_left \
    [expr {($band_bottom + $north_row - $tag_height) / 2}] MY

# West region. Staging and CQ context stand back to back with bank 0 under the
# return link, SQ context with bank 2 at the bottom edge, pins facing west into
# the poster and queue state logic.
lassign [size_of fakeram7_128x64] staging_width staging_height
lassign [size_of fakeram7_64x28] small_width small_height
set column_right [expr {$row_left - 2 * $halo}]

set top $core_top
foreach staging {0 1} {
    set top [expr {$top - $staging_height}]
    put [find_macro fakeram7_128x64 "*u_staging_${staging}*"] [expr {$column_right - $staging_width}] $top R0
    set top [expr {$top - 2 * $halo}]
}
foreach context {0 1 2} {
    set top [expr {$top - $small_height}]
    put [find_macro fakeram7_64x28 "*u_cq_ctx_${context}*"] [expr {$column_right - $small_width}] $top R0
    set top [expr {$top - 2 * $halo}]
}

set bottom $core_bottom
foreach context {0 1 2} {
    put [find_macro fakeram7_64x28 "*u_sq_ctx_${context}*"] [expr {$column_right - $small_width}] $bottom R0
    set bottom [expr {$bottom + $small_height + 2 * $halo}]
}

# MSI-X table at the top edge, a third into the west region, pins facing east to
# the coalescer. The area east of it is kept at low density for the
# coalescing-disable change.
set msix_left [expr {$core_left + 0.3 * ($row_left - $core_left)}]
set top $core_top
foreach vector_block {0 1 2 3} {
    set top [expr {$top - $small_height}]
    put [find_macro fakeram7_64x28 "*u_msix_${vector_block}*"] $msix_left $top MY
    set top [expr {$top - 2 * $halo}]
}
set eco_left [expr {$msix_left + $small_width + $halo}]
partial_blockage $eco_left $top [expr {$eco_left + 12.0}] $core_top 35

foreach inst [$block getInsts] {
    if {[[$inst getMaster] isBlock] && ![$inst isPlaced]} {
        error "macros.tcl: [$inst getName] has no place"
    }
}
