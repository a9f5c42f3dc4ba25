# Setup and hold repair of the lock ECO in functional mode, on extracted wires

source flow/common.tcl
source flow/$level/setup.tcl
source flow/tracker_top_eco/procs.tcl

read_corner_libraries $repair_corners
read_db $::env(IN).odb
set_wire_values
set_dont_use $dont_use
set_routing_layers -signal $signal_layers
set_routing_layers -clock $clock_layers
set route_layers [list -bottom_routing_layer $bottom_route_layer -top_routing_layer $top_layer]
set start_cells [read_start_cells $::env(START)]
hold_start_cells $start_cells

extract_parasitics -for_timing -ext_model_file $platform/rcx_patterns.rules
set ::clock_tree_built 1
read_constraints $::env(SDC)
set summary $::env(OUT).summary.rpt
tee -file $summary {report_worst_slack -max}
tee -append -file $summary {report_tns -max}
tee -append -file $summary {report_worst_slack -min}
tee -append -file $summary {report_tns -min}

# Repair
# The start cells are held, so repair can only size the new cells and add
# buffers. It keeps the logic as written, so each D net keeps its single
# gate, and it may pay more area for time than its default price, at which
# a trial run stopped tens of picoseconds short on the new paths. Setup
# aims at the release's margin after the tree (10 ps), not at the 20 ps of
# its last repair: the new loads on gclk_top's leaves move a few release
# paths from 20 to about 11 ps, and restoring those took 78 buffers in a
# trial run. Hold keeps the release's 10 ps, and ends that meet it are
# left as they are.
set_opt_config -keep_logic 1 -area_per_period 20
hold_port_tree $scan_enable
set sram_clocks [sram_clock_pins]
set_clock_uncertainty -hold $macro_hold_margin $sram_clocks
eco_repair_round $setup_margin $hold_margin -hold_missed_only $route_layers
set violations [report_route_result $::env(OUT)]
require {$violations == 0} "$violations routing violations after the repair"

# A second round on the new wires mends what the first one's routes cost
extract_parasitics -for_timing -ext_model_file $platform/rcx_patterns.rules
tee -append -file $summary {report_worst_slack -max}
tee -append -file $summary {report_worst_slack -min}
eco_repair_round $setup_margin $hold_margin -hold_missed_only $route_layers
set violations [report_route_result $::env(OUT)]
require {$violations == 0} "$violations routing violations after the repair"
set_clock_uncertainty -hold 0 $sram_clocks

extract_parasitics -for_timing -ext_model_file $platform/rcx_patterns.rules
report_mode_timing $summary $repair_corners
report_added_cells $start_cells $::env(OUT).added

write_db $::env(OUT).odb
write_def $::env(OUT).def
write_verilog $::env(OUT).v
