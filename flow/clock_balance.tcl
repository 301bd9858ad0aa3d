# the clock tree stage estimates from placement, global routing from its routes
if {![info exists ::clock_parasitics]} {
  set ::clock_parasitics -placement
}

proc latest_load {inst output} {
  set arrival 0
  set slew 0
  foreach iterm [[[$inst findITerm $output] getNet] getITerms] {
    if {[$iterm isInputSignal]} {
      set pin [get_pins [[$iterm getInst] getName]/[[$iterm getMTerm] getName]]
      set arrival [expr {max($arrival, [get_property $pin arrival_max_rise])}]
      set slew [expr {max($slew, [get_property $pin slew_max])}]
    }
  }
  return [list $arrival $slew]
}

# Parasitics are estimated again after each trial, because a swap drops the
# estimate of the nets on the swapped cells and they would be timed as bare.
proc balance_stage {insts output masters slew_limit {target ""}} {
  set db [ord::get_db]
  foreach master $masters {
    foreach inst $insts {
      $inst swapMaster [$db findMaster $master]
    }
    estimate_parasitics $::clock_parasitics
    foreach inst $insts {
      set trial($master,[$inst getName]) [latest_load $inst $output]
    }
  }

  # The target is the latest of the earliest arrivals within the slew limit.
  # Where no size meets the limit, the size with the least slew stands.
  set limiting 0
  foreach inst $insts {
    set name [$inst getName]
    set earliest($name) ""
    set least_slew ""
    foreach master $masters {
      lassign $trial($master,$name) arrival slew
      if {$slew <= $slew_limit && ($earliest($name) eq "" || $arrival < $earliest($name))} {
        set earliest($name) $arrival
      }
      if {$least_slew eq "" || $slew < [lindex $trial($least_slew,$name) 1]} {
        set least_slew $master
      }
    }
    if {$earliest($name) eq ""} {
      set earliest($name) [lindex $trial($least_slew,$name) 0]
    }
    set limiting [expr {max($limiting, $earliest($name))}]
  }
  if {$target eq ""} {
    set target $limiting
  }

  foreach inst $insts {
    set name [$inst getName]
    set choice ""
    foreach master $masters {
      lassign $trial($master,$name) arrival slew
      if {($slew > $slew_limit && $arrival != $earliest($name)) || $arrival > $target + 0.5} continue
      if {$choice eq "" || $arrival > $choice_arrival} {
        set choice $master
        set choice_arrival $arrival
      }
    }
    if {$choice eq ""} {
      foreach master $masters {
        if {[lindex $trial($master,$name) 0] == $earliest($name)} {
          set choice $master
        }
      }
    }
    $inst swapMaster [$db findMaster $choice]
  }
  estimate_parasitics $::clock_parasitics
  puts [format "clock_balance: %d instances to %.1f ps (latest earliest arrival %.1f ps)" [llength $insts] $target $limiting]
  return $target
}

# The stages are found by name, so that the tree can be balanced again on a
# later database.
proc tree_stages {} {
  set block [ord::get_db_block]
  set last_level -1
  foreach inst [$block getInsts] {
    if {[regexp {^nqe_clock_level([0-9]+)_} [$inst getName] -> level]} {
      set last_level [expr {max($last_level, $level)}]
    }
  }
  set stages [dict create branch {} gate {} leaf {} sram {}]
  foreach inst [$block getInsts] {
    set name [$inst getName]
    if {[string match nqe_clock_level${last_level}_* $name]} {
      dict lappend stages branch $inst
    } elseif {[string match nqe_clock_free_* $name]} {
      dict lappend stages leaf $inst
    } elseif {[string match nqe_clock_sram_* $name]} {
      dict lappend stages sram $inst
    } elseif {[string match ICG* [[$inst getMaster] getName]]} {
      dict lappend stages gate $inst
    }
  }
  return $stages
}

proc balance_tree {} {
  set stages [tree_stages]
  set branch_sizes {BUFx8_ASAP7_75t_L BUFx12_ASAP7_75t_L BUFx16f_ASAP7_75t_L BUFx12_ASAP7_75t_SL BUFx16f_ASAP7_75t_SL BUFx24_ASAP7_75t_SL}
  set gate_sizes {ICGx3_ASAP7_75t_R ICGx4_ASAP7_75t_R ICGx4_ASAP7_75t_L ICGx5_ASAP7_75t_L ICGx4_ASAP7_75t_SL ICGx5_ASAP7_75t_SL}
  set leaf_sizes {BUFx4_ASAP7_75t_R BUFx6f_ASAP7_75t_R BUFx4_ASAP7_75t_L BUFx8_ASAP7_75t_L BUFx4_ASAP7_75t_SL BUFx8_ASAP7_75t_SL}

  # Gate slew at TT is repaired on the extracted route (flow/post_route_clock.tcl
  # and closure_repair.tcl). Here, with the ICGx5p33DC to ICGx8DC among the
  # gate sizes and a 55 ps limit, each whole-stage trial loaded the branches
  # with those gates' larger clock inputs (5.9 fF against 2.2 fF): the gate
  # target rose from 383.5 to 411.6 ps and the latest free leaf from 382.9 to
  # 434.2 ps at the tree stage (r15 trials 2 and 3).
  set branch_target [balance_stage [dict get $stages branch] Y $branch_sizes 60]
  set leaf_target [balance_stage [dict get $stages gate] GCLK $gate_sizes 75]
  balance_stage [dict get $stages leaf] Y $leaf_sizes 75 $leaf_target

  # The SRAMs are clocked 15 ps ahead of the flops, which spares hold buffers
  # at their inputs and costs the read paths no more than the early edge.
  balance_stage [dict get $stages sram] Y $leaf_sizes 75 [expr {$leaf_target - 15}]

  # the leaf loads moved the last branch stage, so it is brought back to its target
  balance_stage [dict get $stages branch] Y $branch_sizes 60 $branch_target
}
