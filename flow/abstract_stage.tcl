# Abstract of a placed partition for the top: LEF once, Liberty for one corner a session

source flow/common.tcl
source flow/$level/setup.tcl

set corner $::env(CORNER)
read_libraries $corner
read_db $::env(IN).odb

write_view_constraints $::env(SDC) $::env(OUT)_$corner.sdc
read_sdc $::env(OUT)_$corner.sdc
set_wire_values
estimate_parasitics -placement

if {$corner eq "slow"} {
  write_abstract_lef -bloat_occupied_layers $::env(OUT).lef
}
write_timing_model -library_name ${design}_$corner $::env(OUT)_$corner.lib
require_scan_arcs $::env(OUT)_$corner.lib
