# Detailed routing of the lock ECO on its incremental global routes

source flow/common.tcl
source flow/$level/setup.tcl
source flow/tracker_top_eco/procs.tcl

read_db $::env(IN).odb
set_routing_layers -signal $signal_layers
set_routing_layers -clock $clock_layers
read_guides $::env(IN).guide
detailed_route -bottom_routing_layer $bottom_route_layer -top_routing_layer $top_layer \
  -output_drc $::env(OUT).drc.rpt -verbose 1
report_route_result $::env(OUT)

write_db $::env(OUT).odb
write_def $::env(OUT).def
write_verilog $::env(OUT).v
