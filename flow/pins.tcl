global block tech dbu die_width die_height
set block [ord::get_db_block]
set tech [[ord::get_db] getTech]
set dbu [$tech getDbUnitsPerMicron]
set die [$block getDieArea]
set die_width [expr {double([$die xMax]) / $dbu}]
set die_height [expr {double([$die yMax]) / $dbu}]

proc bus {name msb lsb} {
    set bits {}
    for {set bit $msb} {$bit >= $lsb} {incr bit -1} {
        lappend bits "$name\[$bit\]"
    }
    return $bits
}

# Spreads the pins evenly from the first coordinate to the second, turn about on
# each of the layers, each pin on a track of its own layer.
proc spread {pins edge from to layers} {
    global tech dbu die_width die_height
    set count [llength $pins]
    set step [expr {($to - $from) / double($count)}]
    set index 0
    foreach pin $pins {
        set layer [$tech findLayer [lindex $layers [expr {$index % [llength $layers]}]]]
        set width [expr {double([$layer getWidth]) / $dbu}]
        set position [expr {$from + ($index + 0.5) * $step}]
        if {$edge in {west east}} {
            set pitch [expr {double([$layer getPitchY]) / $dbu}]
            set offset [expr {double([$layer getOffsetY]) / $dbu}]
        } else {
            set pitch [expr {double([$layer getPitchX]) / $dbu}]
            set offset [expr {double([$layer getOffsetX]) / $dbu}]
        }
        set position [expr {$offset + round(($position - $offset) / $pitch) * $pitch}]
        switch $edge {
            west  { set location [list 0 $position];           set size [list 0.2 $width] }
            east  { set location [list $die_width $position];  set size [list 0.2 $width] }
            south { set location [list $position 0];           set size [list $width 0.2] }
            north { set location [list $position $die_height]; set size [list $width 0.2] }
        }
        if {[[ord::get_db_block] findBTerm $pin] eq "NULL"} {
            error "pins.tcl: no port $pin"
        }
        place_pin -pin_name $pin -layer [$layer getName] -location $location -pin_size $size \
            -force_to_die_boundary
        incr index
    }
}

set edge_gap 2.0

# PCIe, west edge: outbound in the north half beside the poster and coalescer,
# inbound in the south half beside the doorbell and fetch logic
set pcie_tx [concat pcie_tx_valid pcie_tx_ready pcie_tx_sop pcie_tx_eop \
    [bus pcie_tx_hdr 127 0] [bus pcie_tx_data 255 0] pcie_engine_up]
set pcie_rx [concat pcie_rx_valid pcie_rx_ready pcie_rx_sop pcie_rx_eop \
    [bus pcie_rx_hdr 127 0] [bus pcie_rx_data 255 0]]
spread [concat $pcie_rx $pcie_tx] west $edge_gap [expr {$die_height - $edge_gap}] {M4 M6}

# back-end links, east edge, link 0 at the north end
set links {}
for {set link 0} {$link < 8} {incr link} {
    lappend links {*}[bus be_cmd_data [expr {128 * $link + 127}] [expr {128 * $link}]]
    lappend links "be_cmd_valid\[$link\]" "be_cmd_sop\[$link\]" \
        "be_cmd_credit\[$link\]" "be_link_up\[$link\]"
}
spread [lreverse $links] east $edge_gap [expr {$die_height - $edge_gap}] {M4 M6}

# return link, north edge, over the west part that holds the poster and coalescer
set return_link [concat ret_valid ret_ready [bus ret_data 63 0] ret_evt_valid [bus ret_evt_data 15 0]]
spread $return_link north $edge_gap [expr {0.32 * $die_width}] {M5}

# Clock at the southwest corner, then reset and test controls. Scan pins go in
# pairs, chain n under the n-th sixteenth of the width, where its flops lie.
spread {clk rst_n scan_mode scan_en} south 1.0 5.0 {M5}
for {set chain 0} {$chain < 16} {incr chain} {
    set centre [expr {(($chain + 0.5) / 16.0) * ($die_width - 10.0) + 8.0}]
    spread [list "scan_in\[$chain\]" "scan_out\[$chain\]"] south [expr {$centre - 0.5}] [expr {$centre + 0.5}] {M5}
}

foreach bterm [$block getBTerms] {
    if {[$bterm getSigType] in {POWER GROUND}} continue
    if {[llength [$bterm getBPins]] == 0} {
        error "pins.tcl: port [$bterm getName] has no place"
    }
}
