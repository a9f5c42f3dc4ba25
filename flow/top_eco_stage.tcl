# Last repair of the routed top, on extracted wires and around its fill

source flow/common.tcl
source flow/$level/setup.tcl

read_corner_libraries $repair_corners
read_db $::env(IN).odb
set_wire_values
set_dont_use $dont_use
set_routing_layers -signal $signal_layers
set_routing_layers -clock $clock_layers
set route_layers [list -bottom_routing_layer $bottom_route_layer -top_routing_layer $top_layer]

extract_parasitics -for_timing -ext_model_file $platform/rcx_patterns.rules
set ::clock_tree_built 1
read_constraints $::env(SDC)
set summary $::env(OUT).summary.rpt
tee -file $summary {report_worst_slack -max}
tee -append -file $summary {report_tns -max}
tee -append -file $summary {report_worst_slack -min}

# Repair
# The fill comes out so that new and resized cells find room, and goes back
# in once they are routed. Setup aims at the ECO margin, since the finish
# stage's repair left run30 5.7 ps short of its own margin of 10 ps. The
# scan enable tree's nets are open to the electrical repair here too.
set sram_clocks [sram_clock_pins]
set_clock_uncertainty -hold $macro_hold_margin $sram_clocks
remove_fillers
release_scan_enable_tree
set_repair_hold_uncertainty 1
repair_on_extracted_wires $eco_setup_margin $hold_margin [list -ext_model_file $platform/rcx_patterns.rules -exact] $route_layers
set_repair_hold_uncertainty 0
hold_port_tree $scan_enable
set_clock_uncertainty -hold 0 $sram_clocks
filler_placement $fill_cells
global_connect
check_placement -verbose
detailed_route {*}$route_layers -output_drc $::env(OUT).drc.rpt -verbose 1
set antennas [check_antennas -report_file $::env(OUT).antenna.rpt]
require {$antennas == 0} "$antennas antenna violations after the ECO"

extract_parasitics -for_timing -ext_model_file $platform/rcx_patterns.rules
tee -append -file $summary {report_worst_slack -max}
tee -append -file $summary {report_tns -max}
tee -append -file $summary {report_worst_slack -min}

write_db $::env(OUT).odb
write_def $::env(OUT).def
write_verilog $::env(OUT).v
