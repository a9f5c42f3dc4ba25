# Final database of the lock ECO: the release's fill back where it still
# fits, new fill in the gaps, the last route and the timing on extracted wires

source flow/common.tcl
source flow/$level/setup.tcl
source flow/tracker_top_eco/procs.tcl

read_corner_libraries $report_corners
read_db $::env(IN).odb
set_wire_values
set_routing_layers -signal $signal_layers
set_routing_layers -clock $clock_layers
set route_layers [list -bottom_routing_layer $bottom_route_layer -top_routing_layer $top_layer]
set block [ord::get_db_block]
set db [ord::get_db]
set start_cells [read_start_cells $::env(START)]

# Release fill
# A fill cell of the release goes back, under its own name, wherever no new
# cell has taken any of its sites.
set taken [dict create]
foreach inst [$block getInsts] {
  if {[dict exists $start_cells [$inst getName]]} continue
  set box [$inst getBBox]
  dict lappend taken [$box yMin] [list [$box xMin] [$box xMax]]
}
set restored 0
set given_way {}
set channel [open $::env(FILL)]
while {[gets $channel line] >= 0} {
  lassign [regexp -all -inline {\S+} $line] name master x y orient status
  set master_cell [$db findMaster $master]
  set right [expr {$x + [$master_cell getWidth]}]
  set free 1
  if {[dict exists $taken $y]} {
    foreach span [dict get $taken $y] {
      if {$x < [lindex $span 1] && $right > [lindex $span 0]} {
        set free 0
        break
      }
    }
  }
  if {!$free} {
    lappend given_way $name
    continue
  }
  set inst [odb::dbInst_create $block $master_cell $name]
  $inst setOrient $orient
  $inst setLocation $x $y
  $inst setPlacementStatus $status
  incr restored
}
close $channel
set channel [open $::env(OUT).fill_given_way w]
puts $channel [join $given_way \n]
close $channel
utl::report "Release fill: $restored cells back, [llength $given_way] gave way"

# New fill in the gaps that are left
filler_placement -prefix lock_patch_fill_ $fill_cells
global_connect
check_placement -verbose
check_supplies

# Route
# The router clears any spacing that the fill's metal breaks beside the new
# wires, as after the release's own fill.
detailed_route {*}$route_layers -output_drc $::env(OUT).drc.rpt -verbose 1
set violations [report_route_result $::env(OUT)]
require {$violations == 0} "$violations routing violations after the fill"
set antennas [check_antennas -report_file $::env(OUT).antenna.rpt]
require {$antennas == 0} "$antennas antenna violations after the ECO"

# Start cells take back their placement status and hold
dict for {name state} $start_cells {
  lassign $state status held
  set inst [$block findInst $name]
  $inst setPlacementStatus $status
  $inst setDoNotTouch $held
}
set new_fill 0
foreach inst [$block getInsts] {
  if {[dict exists $start_cells [$inst getName]]} continue
  if {[string match lock_patch_fill_* [$inst getName]]} {
    incr new_fill
  } elseif {[[$inst getMaster] getName] ni $fill_cells} {
    $inst setDoNotTouch 0
  }
}
utl::report "New fill cells: $new_fill"

write_db $::env(OUT).odb
write_def $::env(OUT).def
write_verilog $::env(OUT).v

# Timing on extracted wires, with the constraints read after extraction as
# sign-off reads them
extract_parasitics -for_timing -ext_model_file $platform/rcx_patterns.rules
write_spef $::env(OUT).spef
set ::clock_tree_built 1
read_constraints $::env(SDC)
set summary $::env(OUT).summary.rpt
tee -file $summary {report_design_area}
report_mode_timing $summary $report_corners
report_added_cells $start_cells $::env(OUT).added
