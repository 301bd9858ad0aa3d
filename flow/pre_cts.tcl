# Clock wires are estimated as routed on M5 rather than with the platform's
# average clock RC (51 ohm/um against M5's 19), so that the tree is not built
# for wires three times too resistive.
set_wire_rc -clock -layer M5

# The tree builder puts clock gates and SRAMs on a tree of their own, ahead of
# the registers, so a gate's clock came up to 140 ps before its enable's
# launch flops. The clock pins leave the clock net here and are hung on the
# register tree once it is built (hang_clock_pins.tcl).
# The gates are taken in LVT, like the tree's buffers.
set gate_lvt [[ord::get_db] findMaster ICGx4_ASAP7_75t_L]
set ::nqe_held_clock_pins {}
foreach inst [[ord::get_db_block] getInsts] {
  set master [$inst getMaster]
  if {[$master isBlock]} {
    set pin clk
  } elseif {[string match ICG* [$master getName]]} {
    set pin CLK
    $inst swapMaster $gate_lvt
  } else {
    continue
  }
  set iterm [$inst findITerm $pin]
  if {$iterm eq "NULL" || [$iterm getNet] eq "NULL"} {
    error "pre_cts: [$inst getName]/$pin is not connected"
  }
  if {[[$iterm getNet] getName] ne "clk"} {
    error "pre_cts: [$inst getName]/$pin is not on the clock port's net"
  }
  lappend ::nqe_held_clock_pins [list [$inst getName] $pin]
  $iterm disconnect
}
puts "pre_cts: [llength $::nqe_held_clock_pins] clock gate and SRAM clock pins taken off the clock net"
