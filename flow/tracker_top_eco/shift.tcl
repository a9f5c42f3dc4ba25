# Hold repair of the lock ECO in shift mode, on extracted wires

source flow/common.tcl
source flow/$level/setup.tcl
source flow/tracker_top_eco/procs.tcl

# FF alone, where shift hold is tightest, as in the release's last repair
read_corner_libraries {fast}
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
read_constraints $::env(SHIFT_SDC)
set summary $::env(OUT).summary.rpt
tee -file $summary {report_worst_slack -min}
tee -append -file $summary {report_tns -min}

# Shift has microseconds of setup in hand, so only hold is aimed at. The
# margin is half the release's: the new registers on gclk_top move the mean
# arrival from which the port budgets count, and a few marker inputs then
# read 9.6 ps in shift. A hold buffer there delays the same input in
# functional mode, where a trial run lost 29 ps of setup to it.
set eco_shift_hold_margin 5
set_opt_config -keep_logic 1
hold_port_tree $scan_enable
eco_repair_round {} $eco_shift_hold_margin {-allow_setup_violations -hold_missed_only} $route_layers
set violations [report_route_result $::env(OUT)]
require {$violations == 0} "$violations routing violations after the repair"

extract_parasitics -for_timing -ext_model_file $platform/rcx_patterns.rules
report_mode_timing $summary {fast}
report_added_cells $start_cells $::env(OUT).added

write_db $::env(OUT).odb
write_def $::env(OUT).def
write_verilog $::env(OUT).v
