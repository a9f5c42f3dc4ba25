# Timing repair on the routed level, then fill and antennas

source flow/common.tcl
source flow/$level/setup.tcl

read_corner_libraries $repair_corners
read_db $::env(IN).odb
set_wire_values
set_dont_use $dont_use
set_routing_layers -signal $signal_layers
set_routing_layers -clock $clock_layers
set route_layers [list -bottom_routing_layer $bottom_route_layer -top_routing_layer $top_layer]

# Constraints on extracted wires, so that port delays refer to the register
# nearest the mean arrival as sign-off picks it
extract_parasitics -for_timing -ext_model_file $platform/rcx_patterns.rules
set ::clock_tree_built 1
read_constraints $::env(SDC)
hold_port_tree $scan_enable

# Repair on extracted wires
# Hold reads worse on extracted wires than on the global routes, so it is
# repaired again with the same margins, rerouting what changed.
set sram_clocks [sram_clock_pins]
set_clock_uncertainty -hold $macro_hold_margin $sram_clocks
set_repair_hold_uncertainty 1
repair_on_extracted_wires $setup_margin $hold_margin [list -ext_model_file $platform/rcx_patterns.rules -exact] $route_layers
set_repair_hold_uncertainty 0
set_clock_uncertainty -hold 0 $sram_clocks

# Fill
# Every gap in the rows is filled, and the router then clears any spacing
# that the decaps' metal breaks.
filler_placement $fill_cells
global_connect
check_placement -verbose
detailed_route {*}$route_layers -output_drc $::env(OUT).drc.rpt -verbose 1

# Antennas
# The kit's LEF gives no antenna rules, so the check is expected to find
# nothing. Any that it does find are repaired and routed again.
set antennas [check_antennas -report_file $::env(OUT).antenna.rpt]
if {$antennas > 0} {
  repair_antennas
  detailed_route {*}$route_layers -output_drc $::env(OUT).drc.rpt -verbose 1
  set antennas [check_antennas -report_file $::env(OUT).antenna.rpt]
}
utl::report "Antenna violations: $antennas"

write_db $::env(OUT).odb
write_def $::env(OUT).def
write_verilog $::env(OUT).v
