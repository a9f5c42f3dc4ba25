# Setup and hold of one mode at one corner on extracted wires, overall and
# on the paths through the lock patch where it is present

source flow/common.tcl
source flow/$level/setup.tcl
source flow/tracker_top_eco/procs.tcl

read_corner_libraries [list $::env(CORNER)]
read_db $::env(IN).odb
set_wire_values
extract_parasitics -for_timing -ext_model_file $platform/rcx_patterns.rules
set ::clock_tree_built 1
read_constraints $::env(SDC)

set report $::env(OUT).rpt
tee -file $report {report_worst_slack -max}
tee -append -file $report {report_tns -max}
tee -append -file $report {report_worst_slack -min}
tee -append -file $report {report_tns -min}

# Changed paths: those into the registers whose D the patch gates, and those
# through its cells
set gated {}
set patch {}
foreach inst [[ord::get_db_block] getInsts] {
  set name [$inst getName]
  if {[regexp {^u_cmd_builder\.lock\\\[\d\\\]|^u_ahb_regs\.u_reg_file\.ack_rdata\\\[[0-7]\\\]} $name]} {
    lappend gated [sta::find_pin $name/D]
  } elseif {[string match lock_patch_* $name] && [$inst findITerm Y] ne "NULL"} {
    lappend patch [sta::find_pin $name/Y]
  }
}
require {[llength $gated] == 16} "found [llength $gated] of the 16 gated D pins"
set channel [open $report a]
foreach {label pins} [list gated $gated patch $patch] {
  if {[llength $pins] == 0} continue
  foreach delay {max min} {
    set path [lindex [find_timing_paths -path_delay $delay -through $pins -group_path_count 1] 0]
    puts $channel "$label $delay [format %.2f [get_property $path slack]] [get_full_name [get_property $path endpoint]]"
  }
}
close $channel
tee -append -file $report [list report_checks -path_delay min_max -through [concat $gated $patch] -group_path_count 5 -fields {fanout capacitance slew}]
