# ORFS sources hooks inside a procedure, so the names that the procedures
# below share are declared global.
global db block units macro_boxes core_box branch_buffers
set db [ord::get_db]
set block [ord::get_db_block]
set units [$block getDbUnitsPerMicron]
set clock_net [$block findNet clk]

proc center {inst} {
  global units
  set box [$inst getBBox]
  return [list [expr {([$box xMin] + [$box xMax]) / 2.0 / $units}] [expr {([$box yMin] + [$box yMax]) / 2.0 / $units}]]
}

proc pin_cap {master pin} {
  return [get_property [lindex [get_lib_pins */$master/$pin] 0] capacitance]
}

proc span {items} {
  set xs [lmap item $items {lindex $item 1}]
  set ys [lmap item $items {lindex $item 2}]
  return [expr {[tcl::mathfunc::max {*}$xs] - [tcl::mathfunc::min {*}$xs] + [tcl::mathfunc::max {*}$ys] - [tcl::mathfunc::min {*}$ys]}]
}

proc box_center {items} {
  set xs [lmap item $items {lindex $item 1}]
  set ys [lmap item $items {lindex $item 2}]
  return [list [expr {([tcl::mathfunc::max {*}$xs] + [tcl::mathfunc::min {*}$xs]) / 2.0}] \
    [expr {([tcl::mathfunc::max {*}$ys] + [tcl::mathfunc::min {*}$ys]) / 2.0}]]
}

proc mean_point {items} {
  set xs [lmap item $items {lindex $item 1}]
  set ys [lmap item $items {lindex $item 2}]
  return [list [expr {[tcl::mathop::+ {*}$xs] / [llength $xs]}] [expr {[tcl::mathop::+ {*}$ys] / [llength $ys]}]]
}

# Items are {iterm x y cap}. A group is cut in two halves by count across its
# longer side, which keeps the loads of sibling taps equal.
proc partition {items} {
  set xs [lmap item $items {lindex $item 1}]
  set ys [lmap item $items {lindex $item 2}]
  set width [expr {[tcl::mathfunc::max {*}$xs] - [tcl::mathfunc::min {*}$xs]}]
  set height [expr {[tcl::mathfunc::max {*}$ys] - [tcl::mathfunc::min {*}$ys]}]
  set sorted [lsort -real -index [expr {$width >= $height ? 1 : 2}] $items]
  set half [expr {[llength $sorted] / 2}]
  return [list [lrange $sorted 0 [expr {$half - 1}]] [lrange $sorted $half end]]
}

proc clusters {items size reach} {
  set pending [list $items]
  set result {}
  while {[llength $pending]} {
    set group [lindex $pending 0]
    set pending [lrange $pending 1 end]
    if {[llength $group] == 1 || ([llength $group] <= $size && [span $group] <= $reach)} {
      lappend result $group
    } else {
      lappend pending {*}[partition $group]
    }
  }
  return $result
}

# macro outlines, with a micron of clearance
set macro_boxes {}
foreach inst [$block getInsts] {
  if {[[$inst getMaster] isBlock]} {
    set box [$inst getBBox]
    lappend macro_boxes [list [expr {[$box xMin] / double($units) - 1}] [expr {[$box yMin] / double($units) - 1}] \
      [expr {[$box xMax] / double($units) + 1}] [expr {[$box yMax] / double($units) + 1}]]
  }
}
set core [$block getCoreArea]
set core_box [list [expr {[$core xMin] / double($units) + 1}] [expr {[$core yMin] / double($units) + 1}] \
  [expr {[$core xMax] / double($units) - 1}] [expr {[$core yMax] / double($units) - 1}]]

proc legal_point {x y} {
  global macro_boxes core_box
  lassign $core_box left bottom right top
  set x [expr {min(max($x, $left), $right)}]
  set y [expr {min(max($y, $bottom), $top)}]
  foreach box $macro_boxes {
    lassign $box x0 y0 x1 y1
    if {$x > $x0 && $x < $x1 && $y > $y0 && $y < $y1} {
      set moves [lsort -real -index 0 [list [list [expr {$x - $x0}] $x0 $y] [list [expr {$x1 - $x}] $x1 $y] \
        [list [expr {$y - $y0}] $x $y0] [list [expr {$y1 - $y}] $x $y1]]]
      foreach move $moves {
        lassign $move distance new_x new_y
        if {$new_x >= $left && $new_x <= $right && $new_y >= $bottom && $new_y <= $top} {
          return [list $new_x $new_y]
        }
      }
    }
  }
  return [list $x $y]
}

proc place_at {inst x y} {
  global units
  lassign [legal_point $x $y] x y
  set master [$inst getMaster]
  $inst setLocation [expr {round($x * $units - [$master getWidth] / 2.0)}] [expr {round($y * $units - [$master getHeight] / 2.0)}]
  $inst setPlacementStatus PLACED
}

proc add_buffer {name master x y input_net} {
  global db block
  set inst [odb::dbInst_create $block [$db findMaster $master] $name]
  place_at $inst $x $y
  set net [odb::dbNet_create $block ${name}_net]
  $net setSigType CLOCK
  [$inst findITerm Y] connect $net
  if {$input_net ne ""} {
    [$inst findITerm A] connect $input_net
  }
  return $inst
}

# sinks
set free_flops {}
set gates {}
set macros {}
foreach iterm [$clock_net getITerms] {
  set master [[$iterm getInst] getMaster]
  if {[$master isBlock]} {
    lappend macros $iterm
  } elseif {[string match ICG* [$master getName]]} {
    lappend gates $iterm
  } elseif {[$master isSequential]} {
    lappend free_flops $iterm
  } else {
    error "clock_tree: unexpected clock load [[$iterm getInst] getName]/[[$iterm getMTerm] getName]"
  }
  $iterm disconnect
}
puts "clock_tree: [llength $free_flops] free flops, [llength $gates] clock gates, [llength $macros] SRAMs"

# free flops in clusters of up to 24 within 36 um
set leaf_drivers {}
set flop_items [lmap iterm $free_flops {concat $iterm [center [$iterm getInst]] 0}]
set index 0
foreach group [clusters $flop_items 24 36] {
  lassign [mean_point $group] x y
  set inst [add_buffer nqe_clock_free_$index BUFx4_ASAP7_75t_SL $x $y ""]
  foreach item $group {
    [lindex $item 0] connect [[$inst findITerm Y] getNet]
  }
  lappend leaf_drivers [list [$inst findITerm A] $x $y [pin_cap BUFx4_ASAP7_75t_SL A]]
  incr index
}

# Gates move to the middle of their flops. A gate whose flops spread over more
# than 45 um is cloned, one gate for each cluster of up to 12 flops within
# 30 um, with the same enable and test enable. A gate that drove buffers of its
# own instead added a stage to its flops, and its output net, 60 to 100 um
# long, reached those buffers with 157 ps of slew on the global route.
set gate_cell [$db findMaster ICGx4_ASAP7_75t_SL]
set clones 0
foreach iterm $gates {
  set inst [$iterm getInst]
  $inst swapMaster $gate_cell
  set output [[$inst findITerm GCLK] getNet]
  set items {}
  foreach load [$output getITerms] {
    if {[$load isInputSignal]} {
      lappend items [concat $load [center [$load getInst]] 0]
    }
  }
  lassign [box_center $items] x y
  if {[span $items] <= 45} {
    place_at $inst $x $y
    lassign [center $inst] x y
    lappend leaf_drivers [list $iterm $x $y [pin_cap ICGx4_ASAP7_75t_SL CLK]]
    continue
  }
  set groups [clusters $items 12 30]
  lassign [mean_point [lindex $groups 0]] x y
  place_at $inst $x $y
  lassign [center $inst] x y
  lappend leaf_drivers [list $iterm $x $y [pin_cap ICGx4_ASAP7_75t_SL CLK]]
  set index 0
  foreach group [lrange $groups 1 end] {
    incr index
    set name [$inst getName]_clone_$index
    set clone [odb::dbInst_create $block $gate_cell $name]
    foreach pin {ENA SE} {
      [$clone findITerm $pin] connect [[$inst findITerm $pin] getNet]
    }
    set net [odb::dbNet_create $block ${name}_clock]
    $net setSigType CLOCK
    [$clone findITerm GCLK] connect $net
    foreach item $group {
      [lindex $item 0] disconnect
      [lindex $item 0] connect $net
    }
    lassign [mean_point $group] x y
    place_at $clone $x $y
    lassign [center $clone] x y
    lappend leaf_drivers [list [$clone findITerm CLK] $x $y [pin_cap ICGx4_ASAP7_75t_SL CLK]]
    incr clones
  }
}
puts "clock_tree: $clones clones of gates whose flops spread over more than 45 um"

# SRAMs behind a buffer at the clock pin
set index 0
foreach iterm $macros {
  set box [$iterm getBBox]
  set inst [add_buffer nqe_clock_sram_$index BUFx8_ASAP7_75t_SL \
    [expr {([$box xMin] + [$box xMax]) / 2.0 / $units}] [expr {([$box yMin] + [$box yMax]) / 2.0 / $units}] ""]
  $iterm connect [[$inst findITerm Y] getNet]
  lappend leaf_drivers [concat [$inst findITerm A] [center $inst] [pin_cap BUFx8_ASAP7_75t_SL A]]
  incr index
}

# Branches as an H-tree. The core is cut in two across its longer side five
# times, x y x y x, into 32 regions of about 40 by 40 um, and every node
# buffer sits in the middle of its box, so that each path from the root to a
# region has the same length and the same number of stages. In each region
# the leaf drivers are clustered (up to 12 within 30 um) behind a region
# driver, which the H-tree leaf in the region's middle drives.
set branch_buffers {}
# H-tree nodes drive few loads over long wires, where a buffer sized by load
# alone (BUFx6f or BUFx8) took 30 to 45 ps a level, so they get at least a
# BUFx16f.
proc node_buffer {level x y items {least 0}} {
  global branch_buffers
  set load 0.0
  foreach item $items {
    lassign $item iterm item_x item_y cap
    set load [expr {$load + $cap + 0.17 * (abs($item_x - $x) + abs($item_y - $y))}]
  }
  foreach entry {{BUFx4_ASAP7_75t_SL 8} {BUFx6f_ASAP7_75t_SL 13} {BUFx8_ASAP7_75t_SL 18}
                 {BUFx12_ASAP7_75t_SL 28} {BUFx16f_ASAP7_75t_SL 40} {BUFx24_ASAP7_75t_SL 1e9}} {
    lassign $entry master limit
    if {$load <= $limit && $limit >= $least} break
  }
  set inst [add_buffer nqe_clock_level${level}_[llength $branch_buffers] $master $x $y ""]
  foreach item $items {
    [lindex $item 0] connect [[$inst findITerm Y] getNet]
  }
  lappend branch_buffers [list $level $inst]
  return [concat [$inst findITerm A] [center $inst] [pin_cap $master A]]
}

proc h_node {box splits level items} {
  lassign $box left bottom right top
  set x [expr {($left + $right) / 2.0}]
  set y [expr {($bottom + $top) / 2.0}]
  set inside {}
  foreach item $items {
    lassign $item iterm item_x item_y
    if {$item_x >= $left && $item_x < $right && $item_y >= $bottom && $item_y < $top} {
      lappend inside $item
    }
  }
  if {![llength $inside]} {
    return {}
  }
  if {![llength $splits]} {
    set drivers {}
    foreach group [clusters $inside 12 30] {
      lassign [mean_point $group] group_x group_y
      lappend drivers [node_buffer [expr {$level + 1}] $group_x $group_y $group]
    }
    return [list [node_buffer $level $x $y $drivers 40]]
  }
  if {[lindex $splits 0] eq "x"} {
    set halves [list [list $left $bottom $x $top] [list $x $bottom $right $top]]
  } else {
    set halves [list [list $left $bottom $right $y] [list $left $y $right $top]]
  }
  set children {}
  foreach half $halves {
    lappend children {*}[h_node $half [lrange $splits 1 end] [expr {$level + 1}] $inside]
  }
  return [list [node_buffer $level $x $y $children 40]]
}

lassign $core_box core_left core_bottom core_right core_top
set root [lindex [h_node [list [expr {$core_left - 1}] [expr {$core_bottom - 1}] [expr {$core_right + 1}] [expr {$core_top + 1}]] \
  {x y x y x} 0 $leaf_drivers] 0]

# trunk from the pin at the southwest corner, north and then east to the root
lassign $root root_iterm root_x root_y
set pin_box [[lindex [$clock_net getBTerms] 0] getBBox]
set port_x [expr {([$pin_box xMin] + [$pin_box xMax]) / 2.0 / $units}]
set port_y [expr {([$pin_box yMin] + [$pin_box yMax]) / 2.0 / $units}]
set rise [expr {abs($root_y - $port_y)}]
set length [expr {$rise + abs($root_x - $port_x)}]
set stages [expr {int(ceil($length / 80.0))}]
# The trunk gets triple width and double spacing on M6 and M7 only. A double
# width on every layer left 26 router markers where the trunk dropped to its
# buffer pins, and the deck bars even multiples of the minimum width (M4.W.3
# to M7.W.3, r14). The tree stage estimates clock wires on M5, where the
# rule is now the default, so its trunk stages read about 50 ps against 37 ps
# with r14's rule on every layer, whatever the width on M6 and M7 (r15); the
# routed trunk is judged from global routing on.
create_ndr -name nqe_clock_trunk -width {M6 *3 M7 *3} -spacing {M6 *2 M7 *2}
set load $root_iterm
for {set stage [expr {$stages - 1}]} {$stage >= 0} {incr stage -1} {
  set distance [expr {$length * $stage / $stages}]
  if {$stage == 0} {
    set x [expr {$port_x + 2}]
    set y [expr {$port_y + 2}]
  } elseif {$distance <= $rise} {
    set x [expr {$port_x + 2}]
    set y [expr {$port_y + $distance}]
  } else {
    set x [expr {$port_x + $distance - $rise}]
    set y $root_y
  }
  set inst [add_buffer nqe_clock_trunk_$stage BUFx16f_ASAP7_75t_SL $x $y ""]
  $load connect [[$inst findITerm Y] getNet]
  assign_ndr -ndr nqe_clock_trunk -net [[[$inst findITerm Y] getNet] getName]
  set load [$inst findITerm A]
}
$load connect $clock_net
puts [format "clock_tree: %d trunk buffers over %.0f um to the root at (%.1f, %.1f), %d branch buffers" \
  $stages $length $root_x $root_y [llength $branch_buffers]]

# The global router keeps only clock nets to the clock layers (pre_grt.tcl,
# M6 and M7), so the H-tree's lower levels and the region nets, which are
# short, are marked as signal nets and route on M2 to M7.
foreach entry $branch_buffers {
  lassign $entry level inst
  if {$level >= 4} {
    [[$inst findITerm Y] getNet] setSigType SIGNAL
  }
}

# Node buffers that fell between two macros are moved up to 28 um by the
# legalizer, so the tree is legalized before it is balanced.
detailed_placement

# Each stage is then sized for equal arrival. Every candidate is tried on the
# whole stage, and each instance keeps the one that brings its latest load
# closest to the common target without passing it.
set_propagated_clock [all_clocks]
estimate_parasitics -placement
source $::env(FLOW_DIR)/clock_balance.tcl

balance_tree
