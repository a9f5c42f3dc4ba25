# Final database of a routed level, and its timing on extracted wires

source flow/common.tcl
source flow/$level/setup.tcl

read_corner_libraries $report_corners
read_db $::env(IN).odb
set_wire_values

check_placement -verbose
check_supplies
write_db $::env(OUT).odb
write_def $::env(OUT).def
write_verilog $::env(OUT).v

# Timing on extracted wires, one rules set for all corners, with the
# constraints read after extraction as sign-off reads them
extract_parasitics -for_timing -ext_model_file $platform/rcx_patterns.rules
write_spef $::env(OUT).spef
set ::clock_tree_built 1
read_constraints $::env(SDC)
set summary $::env(OUT).summary.rpt
tee -file $summary {report_cell_usage}
tee -append -file $summary {report_design_area}
tee -append -file $summary {report_clock_skew}
tee -append -file $summary {report_clock_latency}
foreach corner $report_corners {
  tee -append -file $summary [list report_checks -corner $corner -path_delay max -format end -group_path_count 1]
  tee -append -file $summary [list report_checks -corner $corner -path_delay min -format end -group_path_count 1]
}
tee -append -file $summary {report_worst_slack -max}
tee -append -file $summary {report_tns -max}
tee -append -file $summary {report_worst_slack -min}
tee -append -file $summary {report_tns -min}
tee -file $::env(OUT).timing.rpt {report_checks -path_delay min_max -group_path_count 10 -fields {fanout capacitance slew}}
