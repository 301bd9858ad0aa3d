# Clock leaf drivers whose flops see more clock slew at TT than sign-off's
# 60 ps less a margin, on the extracted routed design. The session loads the
# TT libraries alone, since the slew of a vertex is read for one corner, as
# sign-off reads it. closure_repair.tcl gives each listed driver a larger
# cell.
source $::env(FLOW_DIR)/post_route_common.tcl

post_route_load $::env(POST_ROUTE_ODB)
read_spef $::env(POST_ROUTE_SPEF)

set limit $::env(POST_ROUTE_CLOCK_SLEW)
set block [ord::get_db_block]
set drivers {}
set pins 0
set worst 0
foreach pin [all_registers -clock_pins] {
  set vertex [lindex [$pin vertices] 0]
  # the vertex gives seconds
  set slew [expr {1e12 * max([$vertex slew rise max], [$vertex slew fall max])}]
  set worst [expr {max($worst, $slew)}]
  if {$slew <= $limit} continue
  incr pins
  set net [[sta::sta_to_db_pin $pin] getNet]
  foreach iterm [$net getITerms] {
    if {[$iterm isOutputSignal]} {
      dict incr drivers [[$iterm getInst] getName]
    }
  }
}
set file [open $::env(POST_ROUTE_CLOCK_LEAVES) w]
foreach name [dict keys $drivers] {
  puts $file $name
}
close $file
puts [format "post_route: %s clock slew at TT worst %.1f ps, %d flop clock pins over %.1f ps behind %d leaf drivers" \
  $::env(POST_ROUTE_LABEL) $worst $pins $limit [dict size $drivers]]
