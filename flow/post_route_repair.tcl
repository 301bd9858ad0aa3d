# Repair on the extracted parasitics of the routed design: clock leaf slew at
# TT, then data slew and capacitance, setup and hold. Only new and resized
# cells move. Every signal net loses its wires, the repaired design is
# routed globally, and post_route_droute.tcl routes the whole design again
# from those guides.
source $::env(FLOW_DIR)/post_route_common.tcl

post_route_load 5_3_fillcell.odb
set block [ord::get_db_block]

# Every signal net loses its wires first (the design is routed again whole
# afterwards, see below), the extracted SPEF is read, and the resizer is told
# to estimate the nets it changes from their placement. Unchanged nets keep
# the SPEF's parasitics. Left without a source, the resizer timed the nets it
# changed on wire load models, that is without their wires (EST-0027): r16's
# repair ended at +9.9 ps of setup, and the same design read -82.3 ps once
# routed and extracted, worst through reset buffers and a hold buffer at an
# input. The global-route source failed on nets whose guides reach only some
# of their pins (RSZ-0074), and any estimate made while the wires were still
# there was refused (EST-0104, inconsistent parasitics state).
set stripped 0
foreach net [$block getNets] {
  if {[$net isSpecial] || [$net getSigType] in {POWER GROUND}} continue
  set wire [$net getWire]
  if {$wire ne "NULL"} {
    odb::dbWire_destroy $wire
    incr stripped
  }
}
read_spef $::env(POST_ROUTE_SPEF)
est::set_parasitics_src placement
post_route_figures "before repair"

# Each net's pins, with the master and place of their cells, before repair.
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


# Leaf drivers listed by post_route_clock.tcl for clock slew at TT get a
# larger cell: a gate the ICGx8DC, whose output slew into 46 fF is half that
# of the ICGx4 in the TT tables, and a buffer two sizes up.
set leaf_ladder {BUFx4_ASAP7_75t_SL BUFx6f_ASAP7_75t_SL BUFx8_ASAP7_75t_SL BUFx10_ASAP7_75t_SL BUFx12_ASAP7_75t_SL BUFx12f_ASAP7_75t_SL BUFx16f_ASAP7_75t_SL BUFx24_ASAP7_75t_SL}
set upsized 0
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
    error "post_route: leaf driver $name is a $master, neither a gate nor a buffer"
  }
  if {$choice ne $master} {
    $inst swapMaster [[ord::get_db] findMaster $choice]
    incr upsized
  }
}
puts "post_route: $upsized of [llength $leaf_names] clock leaf drivers given a larger cell"

# The resizer times unchanged nets on the extracted parasitics and nets that
# it changes on their placement estimate (see above).
#
# Every signal net is routed again after the repair, so slack and slew move a
# little either way ('signoff help closing' reports slack within 7 ps after a
# route of a block whose wires were all destroyed). The repair therefore aims
# 10 ps above zero setup slack (hold keeps the flow's 10 ps) and 10% under
# the slew and capacitance limits. r15a, repaired to exactly 0 ps, had no
# such room.
set ::env(SETUP_SLACK_MARGIN) 10
set ::env(SLEW_MARGIN) 10
set ::env(CAP_MARGIN) 10
repair_design_helper
set ::env(TNS_END_PERCENT) 100
repair_timing_helper -setup -skip_last_gasp
post_route_figures "after setup repair"
repair_timing_helper -hold
post_route_figures "after hold repair"

# Cells that were there before keep their place.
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

# Counts of what changed, for the run records.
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
puts "post_route: cells $added added, $removed removed, $resized resized, $moved moved"

# Nets whose pins changed or moved, for the records.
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
# A whole global route of the repaired design, with the flow's settings,
# gives every net its guides. An incremental global route during the repair
# failed in setup repair once the wires were gone (GRT-0703, no segment
# connects to the pin position; r18), and every net is routed again in
# detail anyway.
source $::env(FASTROUTE_TCL)
source $::env(FLOW_DIR)/pre_grt.tcl
pin_access
set grt_args [expr {[env_var_exists_and_non_empty GLOBAL_ROUTE_ARGS] ? $::env(GLOBAL_ROUTE_ARGS) : "-congestion_iterations 30 -congestion_report_iter_step 5 -verbose"}]
global_route -congestion_report_file $::env(REPORTS_DIR)/congestion_post_route.rpt {*}$grt_args

# Every signal net lost its wires before the repair. Routing only the
# changed nets on the routed design cost as much as a whole route (every pin
# read again, the whole die in the first two passes) and stopped twice on
# DRT-1231 at flops the repair had not touched (r15); the flow's whole route
# from the guides met no such stop (r14, r16).
puts "post_route: $changed nets changed; wires of all $stripped routed signal nets removed"

orfs_write_db $::env(RESULTS_DIR)/5_4_1_repair.odb
