# One repair round on the extracted parasitics of a routed database. Nets the
# repair leaves alone keep their wires and so their extracted parasitics; only
# nets whose pins changed or moved lose their wires and are routed again by
# post_route_droute.tcl. A whole route after the repair left r16 at -82.3 ps
# against the +9.9 ps the repair had reached.
source $::env(FLOW_DIR)/post_route_common.tcl

post_route_load $::env(CLOSURE_INPUT)
set block [ord::get_db_block]
# load_design leaves the barred cells usable, and r16's repair put an
# HB1xp67 on its worst path (434 ps of slew into 27 fF)
set_dont_use $::env(DONT_USE_CELLS)
read_spef $::env(POST_ROUTE_SPEF)
post_route_figures "round $::env(CLOSURE_ROUND) before repair"

# pins of every signal net with their cells' master and place
proc net_signatures {} {
  set block [ord::get_db_block]
  set signatures {}
  foreach net [$block getNets] {
    if {[$net isSpecial] || [$net getSigType] in {POWER GROUND}} continue
    set pins {}
    foreach iterm [$net getITerms] {
      set inst [$iterm getInst]
      lappend pins [list [$inst getName] [[$iterm getMTerm] getName] [[$inst getMaster] getName] [$inst getLocation] [$inst getOrient]]
    }
    foreach bterm [$net getBTerms] {
      lappend pins [$bterm getName]
    }
    dict set signatures [$net getName] [lsort $pins]
  }
  return $signatures
}

remove_fillers
set before [net_signatures]
set cells_before {}
foreach inst [$block getInsts] {
  dict set cells_before [$inst getName] [list [[$inst getMaster] getName] [$inst getLocation]]
}

set_routing_layers -signal $::env(MIN_ROUTING_LAYER)-$::env(MAX_ROUTING_LAYER) -clock M6-M7
global_route -start_incremental

# Leaf drivers over the clock slew bound at TT get a larger cell: a gate the
# ICGx8DC, whose output slew into 46 fF is half that of the ICGx4, a buffer
# two sizes up.
set leaf_ladder {BUFx4_ASAP7_75t_SL BUFx6f_ASAP7_75t_SL BUFx8_ASAP7_75t_SL BUFx10_ASAP7_75t_SL BUFx12_ASAP7_75t_SL BUFx12f_ASAP7_75t_SL BUFx16f_ASAP7_75t_SL BUFx24_ASAP7_75t_SL}
set upsized 0
set at_top {}
set file [open $::env(POST_ROUTE_CLOCK_LEAVES)]
set leaf_names [lsearch -all -inline -not -exact [split [string trim [read $file]] \n] ""]
close $file
foreach name $leaf_names {
  set inst [$block findInst $name]
  set master [[$inst getMaster] getName]
  if {[string match ICG* $master]} {
    set choice ICGx8DC_ASAP7_75t_SL
  } elseif {[regexp {^(BUFx[0-9]+f?)_ASAP7_75t_} $master -> size]} {
    set index [lsearch -glob $leaf_ladder ${size}_*]
    set choice [lindex $leaf_ladder [expr {min($index + 2, [llength $leaf_ladder] - 1)}]]
  } else {
    error "closure: leaf driver $name is a $master, neither a gate nor a buffer"
  }
  if {$choice ne $master} {
    $inst swapMaster [[ord::get_db] findMaster $choice]
    incr upsized
  } else {
    lappend at_top $inst
  }
}
puts "closure: $upsized of [llength $leaf_names] clock leaf drivers given a larger cell"

# A leaf driver already at the top of its ladder has its load split: a twin
# of the same cell on the same inputs takes the clock pins on the far side of
# the median along the longer side of the pins' box, and stands at their
# centre. r20's second round left 20 pins over 57 ps at TT behind three such
# drivers. The twin's inputs load the next stage up by one more pin.
proc closure_split_leaf {inst} {
  set block [ord::get_db_block]
  set output ""
  foreach iterm [$inst getITerms] {
    if {[$iterm isOutputSignal]} {
      set output $iterm
    }
  }
  set net [$output getNet]
  set loads {}
  foreach iterm [$net getITerms] {
    if {[$iterm isOutputSignal]} continue
    lassign [$iterm getAvgXY] found x y
    if {!$found} {
      lassign [[$iterm getInst] getLocation] x y
    }
    lappend loads [list $iterm $x $y]
  }
  if {[llength $loads] < 2 || [llength [$net getBTerms]]} {
    return 0
  }
  set xs [lmap load $loads { lindex $load 1 }]
  set ys [lmap load $loads { lindex $load 2 }]
  set wide [expr {[tcl::mathfunc::max {*}$xs] - [tcl::mathfunc::min {*}$xs]}]
  set tall [expr {[tcl::mathfunc::max {*}$ys] - [tcl::mathfunc::min {*}$ys]}]
  set axis [expr {$wide >= $tall ? 1 : 2}]
  set sorted [lsort -integer -index $axis $loads]
  set half [expr {[llength $sorted] / 2}]
  lassign [$inst getLocation] driver_x driver_y
  # the half farther from the driver moves
  set low [lrange $sorted 0 [expr {$half - 1}]]
  set high [lrange $sorted $half end]
  set middle [lindex [lindex $sorted $half] $axis]
  set driver_at [expr {$axis == 1 ? $driver_x : $driver_y}]
  set moving [expr {$driver_at < $middle ? $high : $low}]

  # named as the tree names its clones, which the ECO traces back to the gate
  set number 100
  while {[$block findInst [$inst getName]_clone_$number] ne "NULL"} {
    incr number
  }
  set twin [odb::dbInst_create $block [$inst getMaster] [$inst getName]_clone_$number]
  foreach iterm [$inst getITerms] {
    if {[$iterm isInputSignal] && [$iterm getNet] ne "NULL"} {
      [$twin findITerm [[$iterm getMTerm] getName]] connect [$iterm getNet]
    }
  }
  set twin_net [odb::dbNet_create $block [$net getName]_clone_$number]
  $twin_net setSigType [$net getSigType]
  [$twin findITerm [[$output getMTerm] getName]] connect $twin_net
  set sum_x 0
  set sum_y 0
  foreach load $moving {
    lassign $load iterm x y
    $iterm disconnect
    $iterm connect $twin_net
    incr sum_x $x
    incr sum_y $y
  }
  $twin setLocation [expr {$sum_x / [llength $moving]}] [expr {$sum_y / [llength $moving]}]
  $twin setPlacementStatus PLACED
  return [llength $moving]
}
set split 0
set split_pins 0
foreach inst $at_top {
  set moved [closure_split_leaf $inst]
  if {$moved} {
    incr split
    incr split_pins $moved
  }
}
if {$split} {
  global_connect
}
puts "closure: $split of [llength $at_top] clock leaf drivers at the largest cell split, $split_pins clock pins moved to their twins"

# Nets the resizer creates or changes have no parasitics until the next
# extraction and are timed on the wire load model (EST-0027). Sizing goes
# first because it keeps the wires; the margins cover the rest.
set ::env(SETUP_SLACK_MARGIN) $::env(CLOSURE_SETUP_MARGIN)
set ::env(SLEW_MARGIN) 10
set ::env(CAP_MARGIN) 10
set ::env(TNS_END_PERCENT) 100
repair_design_helper
post_route_figures "round $::env(CLOSURE_ROUND) after slew and capacitance repair"
repair_timing_helper -setup -skip_last_gasp -skip_buffering -skip_gate_cloning
post_route_figures "round $::env(CLOSURE_ROUND) after setup repair by sizing"
repair_timing_helper -setup -skip_last_gasp
post_route_figures "round $::env(CLOSURE_ROUND) after setup repair"
repair_timing_helper -hold
post_route_figures "round $::env(CLOSURE_ROUND) after hold repair"

# unchanged cells keep their place
set locked {}
foreach inst [$block getInsts] {
  set name [$inst getName]
  if {[dict exists $cells_before $name] && [lindex [dict get $cells_before $name] 0] eq [[$inst getMaster] getName]
      && [$inst getPlacementStatus] eq "PLACED"} {
    $inst setPlacementStatus LOCKED
    lappend locked $inst
  }
}
detailed_placement -max_displacement {3000 600}
foreach inst $locked {
  $inst setPlacementStatus PLACED
}
check_placement -verbose

# change counts
set added 0
set resized 0
set moved 0
set names {}
foreach inst [$block getInsts] {
  set name [$inst getName]
  dict set names $name 1
  if {![dict exists $cells_before $name]} {
    incr added
    continue
  }
  lassign [dict get $cells_before $name] master location
  if {$master ne [[$inst getMaster] getName]} {
    incr resized
  } elseif {$location ne [$inst getLocation]} {
    incr moved
  }
}
set removed 0
foreach name [dict keys $cells_before] {
  if {![dict exists $names $name]} {
    incr removed
  }
}
puts "closure: round $::env(CLOSURE_ROUND) cells $added added, $removed removed, $resized resized, $moved moved"

# changed nets lose their wires
set after [net_signatures]
set changed 0
dict for {name pins} $after {
  if {[dict exists $before $name] && [dict get $before $name] eq $pins} continue
  incr changed
  set wire [[$block findNet $name] getWire]
  if {$wire ne "NULL"} {
    odb::dbWire_destroy $wire
  }
}
global_route -end_incremental -congestion_report_file $::env(REPORTS_DIR)/congestion_closure_$::env(CLOSURE_ROUND).rpt
puts "closure: round $::env(CLOSURE_ROUND) $changed nets changed and routed again, the other [expr {[dict size $after] - $changed}] keep their wires"

orfs_write_db $::env(RESULTS_DIR)/$::env(CLOSURE_OUTPUT)
