# Global routing of a placed level, to judge its fit before the clock tree

source flow/common.tcl
source flow/$level/setup.tcl

read_libraries slow
read_db $::env(IN).odb
read_constraints $::env(SDC)
set_wire_values
set_dont_use $dont_use

# Layers and capacity
# A quarter of every signal layer is held back for the detailed router, as
# the platform does. The clock has no tree yet and routes as one net.
set_routing_layers -signal $signal_layers
set_routing_layers -clock M4-$top_layer
set_global_routing_layer_adjustment $signal_layers 0.25

# Long nets
if {[llength $long_net_layers] > 0} {
  hold_long_nets $long_net_layers $long_net_span
}

# Overflow is reported, not repaired, so a full level still gives its map.
tee -file $::env(OUT).route.rpt [list global_route -allow_congestion -verbose \
  -congestion_report_file $::env(OUT).congestion.rpt]
estimate_parasitics -global_routing

# Repairs of the level on its global routes, where it has any
if {[file exists flow/$level/global_route.tcl]} {
  source flow/$level/global_route.tcl
}

set summary $::env(OUT).summary.rpt
tee -file $summary {report_design_area}
tee -append -file $summary {report_worst_slack -max}
tee -append -file $summary {report_tns}
tee -append -file $summary {report_worst_slack -min}
tee -file $::env(OUT).timing.rpt {report_checks -group_path_count 20 -fields {fanout capacitance slew}}

# Used tracks per gcell, for the congestion maps
set grid [[ord::get_db_block] getGCellGrid]
set columns [llength [$grid getGridX]]
set rows [llength [$grid getGridY]]
set usage [open $::env(OUT).gcells w]
foreach layer [[ord::get_db_tech] getLayers] {
  if {[$layer getRoutingLevel] == 0} continue
  for {set x 0} {$x < $columns} {incr x} {
    for {set y 0} {$y < $rows} {incr y} {
      set used [$grid getUsage $layer $x $y]
      if {$used > 0} {
        puts $usage "[$layer getName] $x $y [$grid getCapacity $layer $x $y] $used"
      }
    }
  }
}
close $usage

write_db $::env(OUT).odb
write_def $::env(OUT).def
write_guides $::env(OUT).guide
