# Abstract of a placed partition for the top: LEF once, Liberty for one corner a session

source flow/common.tcl
source flow/$level/setup.tcl

set corner $::env(CORNER)
read_libraries $corner
read_db $::env(IN).odb

# The views leave out the port drivers, which write_timing_model would add to every arc
set source [open $::env(SDC)]
set text [read $source]
close $source
set copy [open $::env(OUT)_$corner.sdc w]
puts $copy [join [lsearch -all -inline -not -regexp [split $text \n] {^\s*set_driving_cell}] \n]
close $copy
read_sdc $::env(OUT)_$corner.sdc
set_wire_values
estimate_parasitics -placement

if {$corner eq "slow"} {
  write_abstract_lef -bloat_occupied_layers $::env(OUT).lef
}
write_timing_model -library_name ${design}_$corner $::env(OUT)_$corner.lib
