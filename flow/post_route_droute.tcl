# Detailed route of the nets that the post-route repair changed, antenna
# repair, fill and supplies. A route that stops on DRT-1231 (a pin without an
# access point, seen on nets the repair did not touch) names those nets in
# 5_4_route_nets.txt; they lose their wires and the route runs again.
source $::env(FLOW_DIR)/post_route_common.tcl

load_design 5_4_1_repair.odb 5_route.sdc
set block [ord::get_db_block]
set retry $::env(RESULTS_DIR)/5_4_route_nets.txt
if {[file exists $retry]} {
  set file [open $retry]
  set names [split [string trim [read $file]] \n]
  close $file
  foreach name $names {
    set net [$block findNet $name]
    if {$net ne "NULL" && [$net getWire] ne "NULL"} {
      odb::dbWire_destroy [$net getWire]
    }
  }
  puts "post_route: wires of [llength $names] nets from the last attempt removed"
}

set_routing_layers -signal $::env(MIN_ROUTING_LAYER)-$::env(MAX_ROUTING_LAYER) -clock M6-M7
set arguments [list -output_drc $::env(REPORTS_DIR)/5_4_route_drc.rpt \
  -droute_end_iter $::env(DETAILED_ROUTE_END_ITERATION) -verbose 1]

proc route {arguments} {
  global block retry
  set status [catch {detailed_route {*}$arguments} message]
  if {!$status} {
    return
  }
  if {![string match *DRT-1231* $message]} {
    error $message
  }
  set nets {}
  foreach word [regexp -all -inline {[^\s,;:'"()]+} $message] {
    set net [$block findNet $word]
    if {$net eq "NULL" && [string first / $word] > 0} {
      set iterm [$block findITerm $word]
      if {$iterm ne "NULL"} {
        set net [$iterm getNet]
      }
    }
    if {$net ne "NULL"} {
      dict set nets [$net getName] 1
    }
  }
  if {![dict size $nets]} {
    error "post_route: DRT-1231 names no net of the design: $message"
  }
  set file [open $retry a]
  puts $file [join [dict keys $nets] \n]
  close $file
  puts "post_route: retry after DRT-1231 on [join [dict keys $nets] {, }]"
  exit 3
}

route $arguments
if {[check_antennas]} {
  repair_antennas
  route $arguments
}
check_antennas -report_file $::env(REPORTS_DIR)/5_4_route_antennas.log

set markers 0
if {[file exists $::env(REPORTS_DIR)/5_4_route_drc.rpt]} {
  set file [open $::env(REPORTS_DIR)/5_4_route_drc.rpt]
  set markers [regexp -all -line {^\s*violation type} [read $file]]
  close $file
}
puts "post_route: $markers router markers left"
if {![design_is_routed]} {
  error "post_route: the design has unrouted nets"
}

filler_placement $::env(FILL_CELLS)
check_placement
global_connect
orfs_write_db $::env(RESULTS_DIR)/5_4_2_route.odb
