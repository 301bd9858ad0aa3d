# Clock skew trim on the fixed route, timed on its own extraction. The clock
# cells that drive the latest sinks take their SLVT twin, which has the same
# outline and pins, so that no wire changes. A swap stays only if the sinks
# it serves keep CLOCK_TRIM_SETUP_PS of setup slack at their data pins and
# the design's worst hold slack stays above CLOCK_TRIM_HOLD_PS. Slack read in
# this session after a swap is not always right (the worst setup figure read
# -1,267.9 ps on r28 where a fresh extraction read -24.1 ps), so the stage
# extracts again after it.
source $::env(FLOW_DIR)/post_route_common.tcl

post_route_load $::env(CLOCK_TRIM_INPUT)
set block [ord::get_db_block]
set db [ord::get_db]
read_spef $::env(POST_ROUTE_SPEF)
post_route_figures "trim input"

set target $::env(CLOCK_TRIM_SKEW_PS)
set setup_floor $::env(CLOCK_TRIM_SETUP_PS)
set hold_floor $::env(CLOCK_TRIM_HOLD_PS)

# rising clock arrival of a clock pin, in ps, the latest over the corners
proc trim_arrival {pin} {
  set worst {}
  foreach vertex [$pin vertices] {
    set path [sta::vertex_worst_arrival_path_rf $vertex rise max]
    if {$path ne "NULL"} {
      lappend worst [$path arrival]
    }
  }
  if {![llength $worst]} {
    error "trim: no clock arrival at [get_full_name $pin]"
  }
  return [expr {[tcl::mathfunc::max {*}$worst] * 1e12}]
}

# clock pins of registers and macros, by the cell that drives their net
proc trim_sinks {} {
  set sinks {}
  foreach pin [all_registers -edge_triggered -clock_pins] {
    lappend sinks $pin
  }
  foreach inst [[ord::get_db_block] getInsts] {
    if {[[$inst getMaster] isBlock]} {
      lappend sinks {*}[get_pins -quiet [$inst getName]/clk]
    }
  }
  return $sinks
}

proc trim_driver {pin} {
  set net [[sta::sta_to_db_pin $pin] getNet]
  foreach iterm [$net getITerms] {
    if {[$iterm isOutputSignal]} {
      return [$iterm getInst]
    }
  }
  return NULL
}

# worst setup slack at the data pins of the registers a clock cell drives
proc trim_setup {inst} {
  set worst 1e30
  foreach iterm [$inst getITerms] {
    if {![$iterm isOutputSignal] || [$iterm getNet] eq "NULL"} continue
    foreach load [[$iterm getNet] getITerms] {
      if {[$load isOutputSignal]} continue
      foreach pin [get_pins -quiet -of_objects [get_cells [[$load getInst] getName]] -filter "direction == input"] {
        set slack [get_property $pin slack_max]
        if {$slack ne "" && $slack ne "INF" && $slack < $worst} {
          set worst $slack
        }
      }
    }
  }
  return $worst
}

proc trim_twin {inst} {
  global db
  set master [$inst getMaster]
  if {![regsub {_ASAP7_75t_(R|L)$} [$master getName] {_ASAP7_75t_SL} twin_name]} {
    return ""
  }
  set twin [$db findMaster $twin_name]
  if {$twin eq "NULL" || [$twin getWidth] != [$master getWidth] || [$twin getHeight] != [$master getHeight]} {
    return ""
  }
  return $twin
}

proc trim_skew {sinks} {
  set arrivals [lmap pin $sinks { trim_arrival $pin }]
  return [list [tcl::mathfunc::min {*}$arrivals] [tcl::mathfunc::max {*}$arrivals]]
}

sta::find_timing_cmd 1
set sinks [trim_sinks]
lassign [trim_skew $sinks] earliest latest
puts [format "trim: skew %.1f ps over %d sinks, %.1f to %.1f ps" [expr {$latest - $earliest}] [llength $sinks] $earliest $latest]

# drivers of the sinks past the target, latest first
set late {}
foreach pin $sinks {
  set arrival [trim_arrival $pin]
  if {$arrival <= $earliest + $target} continue
  set driver [trim_driver $pin]
  if {$driver eq "NULL"} continue
  if {![dict exists $late $driver] || [dict get $late $driver] < $arrival} {
    dict set late $driver $arrival
  }
}
set order [lsort -real -decreasing -index 1 [lmap {inst arrival} $late { list $inst $arrival }]]

set swapped 0
set kept 0
foreach entry $order {
  set inst [lindex $entry 0]
  set twin [trim_twin $inst]
  if {$twin eq ""} continue
  set master [$inst getMaster]
  $inst swapMaster $twin
  if {[trim_setup $inst] < $setup_floor || [worst_slack -min] < $hold_floor} {
    $inst swapMaster $master
    incr kept
    continue
  }
  incr swapped
}
lassign [trim_skew $sinks] earliest latest
puts [format "trim: %d clock cells to SLVT, %d kept for timing; skew %.1f ps, %.1f to %.1f ps" \
  $swapped $kept [expr {$latest - $earliest}] $earliest $latest]
post_route_figures "after trim"
orfs_write_db $::env(RESULTS_DIR)/$::env(CLOCK_TRIM_OUTPUT)
