# Global placement and electrical repair of one level

source flow/common.tcl
source flow/$level/setup.tcl

read_libraries slow
read_db $::env(IN).odb
read_constraints $::env(SDC)
set_wire_values
set_routing_layers -signal $signal_layers
set_dont_use $dont_use

buffer_ports
global_placement {*}$place_options -density $place_density
estimate_parasitics -placement
repair_design

# Checks
check_endpoints $unconstrained_allowed
check_regions 0
check_macros $macro_orients
check_supplies
report_design_area
report_worst_slack -max
report_tns
tee -quiet -file $::env(OUT).paths.rpt {report_checks -group_path_count 10 -format end}

write_db $::env(OUT).odb
write_def $::env(OUT).def
write_verilog $::env(OUT).v
