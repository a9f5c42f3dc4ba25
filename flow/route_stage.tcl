# Global and detailed routing of one level, with the repairs between them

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
# The tree routes on M4 and M5, as its wires were estimated. A quarter of
# every signal layer is held back for the detailed router.
set_routing_layers -signal $signal_layers
set_routing_layers -clock $clock_layers
set_global_routing_layer_adjustment $signal_layers 0.25
tee -file $::env(OUT).route.rpt [list global_route -verbose -congestion_report_file $::env(OUT).congestion.rpt]

# Repair on the global routes
# The SRAM keeps its larger hold margin, as after the tree.
estimate_parasitics -global_routing
set macros [instances_of fakeram7_*]
foreach inst $macros {
  set_clock_uncertainty -hold $macro_hold_margin [get_pins [$inst getName]/clk]
}
hold_port_tree $scan_enable
repair_timing -setup -setup_margin $setup_margin
repair_timing -hold -hold_margin $hold_margin
foreach inst $macros {
  set_clock_uncertainty -hold 0 [get_pins [$inst getName]/clk]
}
detailed_placement
check_placement -verbose

# Routes again over the repaired placement, then in detail
tee -append -file $::env(OUT).route.rpt [list global_route -verbose]
set route_layers [list -bottom_routing_layer $bottom_route_layer -top_routing_layer $top_layer]
detailed_route {*}$route_layers -output_drc $::env(OUT).drc.rpt -verbose 1

write_db $::env(OUT).odb
write_def $::env(OUT).def
write_verilog $::env(OUT).v
