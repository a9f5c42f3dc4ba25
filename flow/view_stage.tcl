# Views of a routed partition for the top: LEF once, Liberty for one corner a session

source flow/common.tcl
source flow/$level/setup.tcl

set corner $::env(CORNER)
read_libraries $corner
read_db $::env(IN).odb

write_view_constraints $::env(SDC) $::env(OUT)_$corner.sdc

# Clocks propagated through the routed tree, on extracted wires
extract_parasitics -for_timing -ext_model_file $platform/rcx_patterns.rules
set ::clock_tree_built 1
read_sdc $::env(OUT)_$corner.sdc

if {$corner eq "slow"} {
  write_abstract_lef -bloat_occupied_layers $::env(OUT).lef
}
write_timing_model -library_name ${design}_$corner $::env(OUT)_$corner.lib
require_scan_arcs $::env(OUT)_$corner.lib
