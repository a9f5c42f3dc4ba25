# Floorplan, power grid and scan flops of one level

source flow/common.tcl
source flow/$level/setup.tcl

read_libraries slow
read_verilog $::env(NETLIST)
link_design $design
read_constraints $::env(SDC)
set_wire_values

source flow/$level/floorplan.tcl
swap_scan_flops $scan_enable
check_regions 0
source flow/$level/pdn.tcl

# Supplies and blocks
check_supplies
check_power_grid -net VDD -floorplanning
check_power_grid -net VSS -floorplanning
check_macros $macro_orients

write_db $::env(OUT).odb
