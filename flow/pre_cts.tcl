# Before the clock tree.
#
# Clock wires are estimated as routed on M5 rather than with the platform's
# average clock RC (51 ohm/um against M5's 19), so that the tree is not built
# for wires that are three times too resistive.
set_wire_rc -clock -layer M5

# The tree builder gives macros a tree of their own, balanced only coarsely
# against the registers. The SRAM clock pins leave the clock net here and are
# hung on the nearest leaf of the register tree after it is built
# (post_cts.tcl), so that the SRAMs are clocked with the registers that feed
# and read them.
set ::nqe_macro_clock_pins {}
foreach inst [[ord::get_db_block] getInsts] {
  if {![[$inst getMaster] isBlock]} {
    continue
  }
  set iterm [$inst findITerm clk]
  if {$iterm eq "NULL" || $iterm eq ""} {
    error "pre_cts: macro [$inst getName] has no clk pin"
  }
  set net [$iterm getNet]
  if {$net eq "NULL" || $net eq ""} {
    error "pre_cts: macro [$inst getName] clk pin is not connected"
  }
  lappend ::nqe_macro_clock_pins [list [$inst getName] [$net getName]]
  $iterm disconnect
}
puts "pre_cts: [llength $::nqe_macro_clock_pins] macro clock pins taken off the clock net"
if {[llength $::nqe_macro_clock_pins] != 21} {
  error "pre_cts: expected 21 macro clock pins, found [llength $::nqe_macro_clock_pins]"
}
