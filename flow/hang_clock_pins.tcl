# Leaves of the register tree: nets driven by a tree buffer that traces back
# to the clock port through buffers alone.
set block [ord::get_db_block]
set units [$block getDbUnitsPerMicron]

proc free_clock_net {net} {
  global free_net
  set name [$net getName]
  if {[info exists free_net($name)]} {
    return $free_net($name)
  }
  set result 0
  if {[llength [$net getBTerms]] > 0} {
    set result [expr {$name eq "clk"}]
  } else {
    foreach iterm [$net getITerms] {
      if {![$iterm isOutputSignal]} {
        continue
      }
      set inst [$iterm getInst]
      if {[string match BUF* [[$inst getMaster] getName]]} {
        set input [$inst findITerm A]
        if {[$input getNet] ne "NULL"} {
          set result [free_clock_net [$input getNet]]
        }
      }
    }
  }
  set free_net($name) $result
  return $result
}

set leaves {}
foreach net [$block getNets] {
  if {[$net getSigType] ne "CLOCK"} {
    continue
  }
  set driver ""
  set flops 0
  foreach iterm [$net getITerms] {
    if {[$iterm isOutputSignal]} {
      set driver $iterm
    } elseif {[[[$iterm getInst] getMaster] isSequential]} {
      incr flops
    }
  }
  if {$driver eq "" || $flops == 0 || ![free_clock_net $net]} {
    continue
  }
  set box [[$driver getInst] getBBox]
  lappend leaves [list $net [expr {([$box xMin] + [$box xMax]) / 2}] [expr {([$box yMin] + [$box yMax]) / 2}]]
}
puts "post_cts: [llength $leaves] leaves of the register tree"
if {[llength $leaves] == 0} {
  error "post_cts: no leaf of the register tree found"
}

# The free registers of each leaf move behind a buffer of their own, so that
# they are clocked one cell delay after the leaf, as the registers behind a
# clock gate are.
set free_buffer BUFx2_ASAP7_75t_L
set index 0
foreach leaf $leaves {
  lassign $leaf net x y
  set pins {}
  set sum_x 0
  set sum_y 0
  foreach iterm [$net getITerms] {
    set inst [$iterm getInst]
    if {[$iterm isInputSignal] && [[$inst getMaster] isSequential]} {
      lappend pins [get_pins [$inst getName]/[[$iterm getMTerm] getName]]
      set box [$inst getBBox]
      incr sum_x [expr {([$box xMin] + [$box xMax]) / 2}]
      incr sum_y [expr {([$box yMin] + [$box yMax]) / 2}]
    }
  }
  set count [llength $pins]
  set location [list [expr {$sum_x / $count / double($units)}] [expr {$sum_y / $count / double($units)}]]
  insert_buffer -buffer_cell $free_buffer -net [get_nets [$net getName]] -load_pins $pins \
    -location $location -buffer_name nqe_free_clock_$index -net_name nqe_free_clock_net_$index
  incr index
}
puts "post_cts: $index leaves' free registers moved behind $free_buffer"

# Each held pin goes on the nearest leaf that has taken fewer than four, so
# that no leaf buffer is loaded much beyond what the tree builder sized it for.
# The gated and the free registers are then clocked one cell after the leaf.
set longest 0
foreach held $::nqe_held_clock_pins {
  lassign $held inst_name pin
  set iterm [[$block findInst $inst_name] findITerm $pin]
  set macro [[[$iterm getInst] getMaster] isBlock]
  set pin_box [$iterm getBBox]
  set px [expr {([$pin_box xMin] + [$pin_box xMax]) / 2}]
  set py [expr {([$pin_box yMin] + [$pin_box yMax]) / 2}]
  set best ""
  foreach leaf $leaves {
    lassign $leaf net x y
    if {[info exists taken([$net getName])] && $taken([$net getName]) >= 4} {
      continue
    }
    set distance [expr {abs($x - $px) + abs($y - $py)}]
    if {$best eq "" || $distance < $best_distance} {
      set best $net
      set best_distance $distance
    }
  }
  if {$best eq ""} {
    error "post_cts: no tree net left for $inst_name/$pin"
  }
  $iterm connect $best
  incr taken([$best getName])
  set longest [expr {max($longest, $best_distance)}]
  if {$macro} {
    puts [format "post_cts: %s/%s on %s, %.1f um from its leaf buffer" $inst_name $pin [$best getName] \
      [expr {$best_distance / double($units)}]]
  }
}
puts [format "post_cts: %d pins hung on the register tree, the farthest %.1f um from a leaf buffer" \
  [llength $::nqe_held_clock_pins] [expr {$longest / double($units)}]]
