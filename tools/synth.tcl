# Synthesis of one level; the make include passes the settings in the environment

set design $::env(DESIGN)
set out $::env(OUT_DIR)
file mkdir $out

set_thread_count $::env(THREADS)

# Libraries, slow corner, macros last
foreach lib $::env(LIBERTY) {
  read_liberty $lib
}
set_dont_use $::env(DONT_USE)

# Registers pair by name with the source, so the rtl check and eqcheck follow them
set_register_policy keep
set_keep_registers
set_design_rules -same_polarity

set options [list -top $design]
foreach dir $::env(INCLUDE_DIRS) {
  lappend options -include $dir
}
foreach box $::env(BLACKBOXES) {
  lappend options -blackbox $box
}
if {$::env(RESETS) ne ""} {
  set_reset_inputs $::env(RESETS)
}
read_rtl {*}$options {*}$::env(RTL_FILES)
link_design $design

read_sdc -read_dir $::env(SDC_DIR) $::env(SDC)

synthesize -stages $out/stages

write_netlist $out/$design.v
report_cell_usage > $out/cells.rpt
report_design_area > $out/area.rpt
report_checks -path_count 20 > $out/timing.rpt
report_wns > $out/wns.rpt
