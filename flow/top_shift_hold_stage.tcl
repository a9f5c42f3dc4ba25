# Top hold repair in shift mode, on the built clock

source flow/common.tcl
source flow/$level/setup.tcl

read_corner_libraries $repair_corners
read_db $::env(IN).odb
set_wire_values
set_dont_use $dont_use

# Constraints of the shift mode
# The functional repairs never see the shift paths. In shift the hclk
# registers' outputs reach the AHB pins and the dsp side's synchronizers
# with little clock skew to spare, and the top's chains cross between trees.
estimate_parasitics -placement
set ::clock_tree_built 1
read_constraints $::env(SHIFT_SDC)
hold_port_tree $scan_enable
set summary $::env(OUT).summary.rpt
tee -file $summary {report_worst_slack -min}
tee -append -file $summary {report_tns -min}

# Setup in shift has microseconds in hand, so hold may take what it needs.
repair_timing -hold -hold_margin $hold_margin -allow_setup_violations
detailed_placement
check_placement -verbose
check_regions 1
estimate_parasitics -placement
tee -append -file $summary {report_worst_slack -min}
tee -append -file $summary {report_tns -min}
tee -append -file $summary {report_worst_slack -max}

write_db $::env(OUT).odb
write_def $::env(OUT).def
write_verilog $::env(OUT).v
