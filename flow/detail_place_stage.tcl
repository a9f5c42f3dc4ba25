# Detailed placement of one level

source flow/common.tcl
source flow/$level/setup.tcl

read_libraries slow
read_db $::env(IN).odb
read_constraints $::env(SDC)
set_wire_values
set_routing_layers -signal $signal_layers
set_dont_use $dont_use

detailed_placement

# Legalizing can carry cells far from their nets where rows are full, so the
# electrical repair runs again on the legal placement.
estimate_parasitics -placement
repair_design
detailed_placement

# Setup repair on the legal placement, before the tree, so that the tree
# starts from paths that meet with ideal clocks
estimate_parasitics -placement
hold_port_tree $scan_enable
repair_timing -setup
detailed_placement
optimize_mirroring
check_placement -verbose
check_regions 1
estimate_parasitics -placement

set summary $::env(OUT).summary.rpt
tee -file $summary {report_cell_usage}
tee -append -file $summary {report_design_area}
tee -append -file $summary {report_worst_slack -max}
tee -append -file $summary {report_tns}
tee -file $::env(OUT).timing.rpt {report_checks -group_path_count 20 -fields {fanout capacitance slew}}
tee -quiet -file $::env(OUT).ends.rpt {report_checks -group_path_count 200 -format end}

write_db $::env(OUT).odb
write_def $::env(OUT).def
write_verilog $::env(OUT).v
