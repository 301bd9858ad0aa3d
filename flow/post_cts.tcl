# After the clock tree.

# Hang each SRAM clock pin, taken off in pre_cts.tcl, on the leaf of the
# register tree that lies nearest to the pin. A leaf is a net driven by a tree
# buffer whose loads are register clock pins (not a clock gate's output tree).
set block [ord::get_db_block]
set leaves {}
foreach net [$block getNets] {
  if {[$net getSigType] ne "CLOCK"} {
    continue
  }
  set driver ""
  set flops 0
  foreach iterm [$net getITerms] {
    set master [[$iterm getInst] getMaster]
    if {[$iterm isOutputSignal]} {
      set driver $iterm
    } elseif {[$master isSequential] && [[$iterm getMTerm] getSigType] eq "CLOCK"} {
      incr flops
    }
  }
  if {$driver eq "" || $flops == 0} {
    continue
  }
  set driver_master [[[$driver getInst] getMaster] getName]
  if {![string match BUF* $driver_master]} {
    continue
  }
  set box [[$driver getInst] getBBox]
  lappend leaves [list $net [expr {([$box xMin] + [$box xMax]) / 2}] [expr {([$box yMin] + [$box yMax]) / 2}]]
}
puts "post_cts: [llength $leaves] register-tree leaves"
if {[llength $leaves] == 0} {
  error "post_cts: no register-tree leaf found for the macro clock pins"
}
foreach pair $::nqe_macro_clock_pins {
  lassign $pair inst_name net_name
  set inst [$block findInst $inst_name]
  set iterm [$inst findITerm clk]
  set pin_box [$iterm getBBox]
  set px [expr {([$pin_box xMin] + [$pin_box xMax]) / 2}]
  set py [expr {([$pin_box yMin] + [$pin_box yMax]) / 2}]
  set best ""
  set best_distance 0
  foreach leaf $leaves {
    lassign $leaf net x y
    set distance [expr {abs($x - $px) + abs($y - $py)}]
    if {$best eq "" || $distance < $best_distance} {
      set best $net
      set best_distance $distance
    }
  }
  $iterm connect $best
  puts [format "post_cts: %s/clk on %s, %.1f um from its buffer" $inst_name [$best getName] \
    [expr {$best_distance / double([$block getDbUnitsPerMicron])}]]
}

# Port budgets count from the mean arrival of the built tree, so the SDC is read
# again now that the tree exists.
set ::clock_tree_built 1
read_sdc $::env(FUNC_SDC)
unset_case_analysis [get_ports scan_en]

estimate_parasitics -placement
repair_timing_helper
detailed_placement
check_placement -verbose
global_connect
