# Top global routing over the built clock, and the repairs on its routes

source flow/common.tcl
source flow/$level/setup.tcl

read_corner_libraries $repair_corners
read_db $::env(IN).odb
set_wire_values
set_dont_use $dont_use

# Port delays refer to the register nearest the mean clock arrival, which is
# picked when the constraints are read, so the tree's wires are estimated
# first.
estimate_parasitics -placement
set ::clock_tree_built 1
read_constraints $::env(SDC)

# Layers and capacity
# M2 to M4 keep a quarter of their tracks for the detailed router, as the
# platform does, since the cells' M1 pins are reached through M2 and M3 and
# the SRAM's and the partitions' pins lie on M4. M5 carries no pins and
# keeps a fifth, and M6 and M7 none. On the smaller partitions of run40 the
# east column's sample wires fill M6 over those partitions, and with a
# twentieth held there its routes ended 37 tracks over, nearly all on M6.
# With none held on M6 and M7, run41's routes ended two tracks over, in the
# SRAM's pin channel and in the west strip by the port pins, and with a
# fifth on M5 as well, run43's ended one over in the west strip. With a
# tenth held on M6 and M7, run21's routes ended two tracks over on M7 beside
# the SRAM's north edge, where the trunk's branch passes, with the SRAM
# against the east column.
set_routing_layers -signal $signal_layers
set_routing_layers -clock $clock_layers
# A speed grade may hold fewer tracks on M2 to M4 (PIN_LAYER_ADJUSTMENT):
# the grade's routes crowd the top gcell row along the north edge, which
# the last gcell stretches to 1.08 um, on M2 and M4 beside the AHB side's
# cells. With a quarter held, fast7's routes ended 78 tracks over there; with
# 22% held, fast8's ended with none, and with 20%, one track.
set pin_layer_adjustment [expr {[info exists ::env(PIN_LAYER_ADJUSTMENT)] ? $::env(PIN_LAYER_ADJUSTMENT) : 0.25}]
set_global_routing_layer_adjustment M2-M4 $pin_layer_adjustment
# M5 carries no pins at the top. The base holds less of it
# (M5_LAYER_ADJUSTMENT): with a fifth held, spare3's routes ended one track
# over on M5 in the west strip, where the context manager's long nets run
# north.
set m5_layer_adjustment [expr {[info exists ::env(M5_LAYER_ADJUSTMENT)] ? $::env(M5_LAYER_ADJUSTMENT) : 0.2}]
set_global_routing_layer_adjustment M5 $m5_layer_adjustment
set_global_routing_layer_adjustment M6 0.0
set_global_routing_layer_adjustment M7 0.0
hold_long_nets $long_net_layers $long_net_span
tee -file $::env(OUT).route.rpt [list global_route -allow_congestion -verbose \
  -congestion_report_file $::env(OUT).congestion.rpt]
estimate_parasitics -global_routing

# Scan enable tree
# On run30's routes its root reached the branches with 1.1 ns of slew, so it
# gets the electrical repair here and is held again.
release_scan_enable_tree
repair_design
hold_port_tree $scan_enable
estimate_parasitics -global_routing

# Setup on the routes, kept only where it gains
source flow/$level/global_route.tcl

# Hold
# The SRAM keeps its larger hold margin, as after the tree.
set sram_clocks [sram_clock_pins]
# The routes follow the hold buffers incrementally where the setup repair
# was kept. A repair taken back can leave the incremental routes
# overflowing where the design no longer does, so they are then made again
# from scratch. From scratch, run21's and run22's routes ended two tracks
# over on M7 beside the SRAM, where the incremental ones had none.
set_clock_uncertainty -hold $macro_hold_margin $sram_clocks
if {$repair_kept} {
  global_route -start_incremental
}
set_repair_hold_uncertainty 1
repair_timing -hold -hold_margin $hold_margin
set_repair_hold_uncertainty 0
set_clock_uncertainty -hold 0 $sram_clocks
detailed_placement
check_placement -verbose
check_regions 1
if {$repair_kept} {
  tee -variable route_log {global_route -end_incremental -verbose}
} else {
  tee -variable route_log [list global_route -allow_congestion -verbose \
    -congestion_report_file $::env(OUT).final_congestion.rpt]
}
set channel [open $::env(OUT).route.rpt a]
puts $channel $route_log
close $channel

# Gcells still over
# The cells around each gcell that is still over get a free site on either
# side and are legalized again, so that their nets are routed again, for up
# to six rounds, and setup is repaired after the moves. Registers and
# clock cells are locked meanwhile, so that the tree keeps its skew. In the
# base's top (spare3) five gcells ended one track over, among the context
# manager's cells in the west strip, where the die as a whole held 31% of
# its tracks.
proc movable_after_tree {inst} {
  set master [$inst getMaster]
  if {[$inst getPlacementStatus] ne "PLACED" || [$master isBlock] || [$master isSequential]} {
    return 0
  }
  foreach term [$inst getITerms] {
    set net [$term getNet]
    if {$net ne "NULL" && [$net getSigType] eq "CLOCK"} {
      return 0
    }
  }
  return 1
}
set congestion_report [expr {$repair_kept ? "$::env(OUT).congestion.rpt" : "$::env(OUT).final_congestion.rpt"}]
set padded {}
set locked {}
if {[route_overflow $route_log] > 0} {
  foreach inst [[ord::get_db_block] getInsts] {
    if {[$inst getPlacementStatus] eq "PLACED" && ![movable_after_tree $inst]} {
      $inst setPlacementStatus LOCKED
      lappend locked $inst
    }
  }
}
set reach [ord::microns_to_dbu 1.0]
for {set round 1} {$round <= 6 && [route_overflow $route_log] > 0} {incr round} {
  set channel [open $congestion_report]
  set report [read $channel]
  close $channel
  set boxes [regexp -all -inline {bbox = \(([-\d.]+), ([-\d.]+)\) - \(([-\d.]+), ([-\d.]+)\)} $report]
  set crowded {}
  foreach {- x0 y0 x1 y1} $boxes {
    lassign [lmap value [list $x0 $y0 $x1 $y1] {ord::microns_to_dbu $value}] x0 y0 x1 y1
    foreach inst [[ord::get_db_block] getInsts] {
      if {![movable_after_tree $inst]} continue
      set box [$inst getBBox]
      if {[$box xMax] >= $x0 - $reach && [$box xMin] <= $x1 + $reach && [$box yMax] >= $y0 - $reach && [$box yMin] <= $y1 + $reach} {
        lappend crowded [sta::find_instance [$inst getName]]
      }
    }
  }
  utl::report "Gcells still over, round $round: [expr {[llength $boxes] / 5}] gcells, [llength $crowded] cells padded"
  set_placement_padding -instances $crowded -left 1 -right 1
  lappend padded {*}$crowded
  global_route -start_incremental
  detailed_placement
  tee -variable route_log {global_route -end_incremental -verbose}
  set channel [open $::env(OUT).route.rpt a]
  puts $channel $route_log
  close $channel
}
foreach inst $locked {
  $inst setPlacementStatus PLACED
}
if {[llength $padded] > 0} {
  set_placement_padding -instances $padded -left 0 -right 0
  check_placement -verbose
  check_regions 1

  # Setup lost to the moves is repaired on the routes
  estimate_parasitics -global_routing
  global_route -start_incremental
  hold_port_tree $scan_enable
  repair_timing -setup
  detailed_placement
  tee -variable route_log {global_route -end_incremental -verbose}
  set channel [open $::env(OUT).route.rpt a]
  puts $channel $route_log
  close $channel
  check_placement -verbose
  check_regions 1
}
estimate_parasitics -global_routing

set summary $::env(OUT).summary.rpt
tee -file $summary {report_design_area}
tee -append -file $summary {report_worst_slack -max}
tee -append -file $summary {report_tns}
tee -append -file $summary {report_worst_slack -min}
tee -file $::env(OUT).timing.rpt {report_checks -path_delay min_max -group_path_count 20 -fields {fanout capacitance slew}}

write_db $::env(OUT).odb
write_def $::env(OUT).def
write_guides $::env(OUT).guide

# The detailed router must not start on overflow.
set overflow [route_overflow $route_log]
require {$overflow == 0} "global routes overflow by $overflow tracks"
