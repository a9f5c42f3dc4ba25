# Top clock trunk, the trees below its gates, then setup and hold repair

source flow/common.tcl
source flow/$level/setup.tcl

# Libraries
# The partitions are timed on the routed partition's views, one for each
# corner, whose clock pin loads only the root of the partition's own tree.
# The placed abstract lumps every register's clock pin there instead. The
# typical corner is read for the reports.
set corners {slow typical fast}
read_corner_libraries $corners
read_db $::env(IN).odb
read_constraints $::env(SDC)
set_wire_values
set_routing_layers -signal $signal_layers
set_dont_use $dont_use

source flow/$level/trunk.tcl
detailed_placement
source flow/$level/clock.tcl

# Spare flops, left free for the tree builder until now
set block [ord::get_db_block]
foreach inst [$block getInsts] {
  if {[string match spare_* [$inst getName]]} {
    $inst setDoNotTouch 1
  }
}

# Test clock repeater
# A base may name a repeater cell for the test clock's wire from the
# scan_clk pin's driver to the hclk mux's delay chain. It stands in the
# spine halfway up that wire, so that no piece runs much over 140 um on M7,
# where sign-off's extraction and the flow's part most.
if {[info exists ::env(HCLK_TEST_REPEATER)] && $::env(HCLK_TEST_REPEATER) ne ""} {
  set drives [lmap inst [$block getInsts] {expr {[string match hclk_test_drive* [$inst getName]] ? $inst : [continue]}}]
  require {[llength $drives] == 1} "the test clock has [llength $drives] drivers at its pin"
  set drive [lindex $drives 0]
  set drive_net [[$drive findITerm Y] getNet]
  set loads [lmap iterm [$drive_net getITerms] {expr {[$iterm isInputSignal] ? $iterm : [continue]}}]
  require {[llength $loads] == 1} "the test clock's driver has [llength $loads] loads"
  set head_iterm [lindex $loads 0]
  set head [$head_iterm getBBox]
  set start [$drive getBBox]
  set partitions [lmap inst [instances_of tracker_sc] {$inst getBBox}]
  set column_edges [lsort -integer -unique [concat {*}[lmap box $partitions {list [$box xMin] [$box xMax]}]]]
  set spine_middle [expr {([lindex $column_edges 1] + [lindex $column_edges 2]) / 2}]
  set middle_y [expr {([$start yMin] + [$head yMin]) / 2}]
  # Kept 5.4 um off the SRAM's ends, where its pin channel's routes come in
  set sram [[lindex [instances_of fakeregfile_*] 0] getBBox]
  set approach [ord::microns_to_dbu 5.4]
  if {$middle_y > [$sram yMin] - $approach && $middle_y < [$sram yMax] + $approach} {
    set middle_y [expr {[$sram yMin] - $approach}]
  }
  $drive_net setDoNotTouch 0
  [$head_iterm getInst] setDoNotTouch 0
  insert_buffer -buffer_cell $::env(HCLK_TEST_REPEATER) \
    -load_pins [get_pins [[[lindex $loads 0] getInst] getName]/[[[lindex $loads 0] getMTerm] getName]] \
    -location [list [ord::dbu_to_microns $spine_middle] [ord::dbu_to_microns $middle_y]] \
    -buffer_name hclk_test_repeater -net_name hclk_test_repeater
  set repeater [[lindex [lmap iterm [[$head_iterm getNet] getITerms] {expr {[$iterm isOutputSignal] ? $iterm : [continue]}}] 0] getInst]
  require {[string match hclk_test_repeater* [$repeater getName]]} "the test clock's head is driven by [$repeater getName]"
  $repeater setDoNotTouch 1
  [$head_iterm getInst] setDoNotTouch 1
  foreach net [list $drive_net [[$repeater findITerm Y] getNet]] {
    $net setSigType CLOCK
    $net setDoNotTouch 1
  }
  detailed_placement
  utl::report "Test clock repeater at ([ord::dbu_to_microns $spine_middle], [ord::dbu_to_microns $middle_y])"
}

# Port budgets follow the tree, so the constraints are read again once it is
# built and its wires estimated.
estimate_parasitics -placement
set ::clock_tree_built 1
read_constraints $::env(SDC)
set summary $::env(OUT).summary.rpt
tee -file $summary {report_clock_skew}
tee -append -file $summary {report_clock_latency}
tee -append -file $summary {report_worst_slack -max}
tee -append -file $summary {report_worst_slack -min}

# Setup, then hold
# Hold is repaired with hold_margin in hand, and with macro_hold_margin at
# the SRAM (both set in the level's setup.tcl), whose hold times come from a
# typical view alone and whose pins the estimate reaches with less wire than
# the router will.
set macro_clock_pins [sram_clock_pins]
hold_port_tree $scan_enable
repair_timing -setup -setup_margin $setup_margin
set_clock_uncertainty -hold $macro_hold_margin $macro_clock_pins
set_repair_hold_uncertainty 1
repair_timing -hold -hold_margin $hold_margin
set_repair_hold_uncertainty 0
detailed_placement
optimize_mirroring
check_placement -verbose
check_regions 1
estimate_parasitics -placement -spef_file $::env(OUT).spef

# The estimate is the same at every corner, and the clock checks read it
# under the level's name.
file rename -force $::env(OUT)_slow.spef $::env(OUT).spef
foreach corner [lrange $corners 1 end] {
  file delete $::env(OUT)_$corner.spef
}

# Reports, without the flow's own SRAM margin
set_clock_uncertainty -hold 0 $macro_clock_pins
tee -append -file $summary {report_cell_usage}
tee -append -file $summary {report_design_area}
tee -append -file $summary {report_clock_skew}
tee -append -file $summary {report_clock_latency}
foreach corner $corners {
  tee -append -file $summary [list report_checks -corner $corner -path_delay max -format end -group_path_count 1]
  tee -append -file $summary [list report_checks -corner $corner -path_delay min -format end -group_path_count 1]
}
tee -append -file $summary {report_worst_slack -max}
tee -append -file $summary {report_tns -max}
tee -append -file $summary {report_worst_slack -min}
tee -append -file $summary {report_tns -min}
tee -file $::env(OUT).timing.rpt {report_checks -path_delay min_max -group_path_count 10 -fields {fanout capacitance slew}}

# Arrival of the rising edge at the regional gates, without derates
unset_timing_derate
set gates_report [open $::env(OUT).gates.rpt w]
puts $gates_report "gate corner arrival_ps"
foreach pin [lsort [lmap pin [get_pins u_clock_trunk.u_gate_*.u_icg/CLK] {get_full_name $pin}]] {
  regexp {u_gate_(\w+)\.} $pin -> region
  foreach corner $corners {
    tee -quiet -variable arrival [list report_arrival -scene $corner -digits 1 $pin]
    require {[regexp {\(dsp_clk \^\) r [-0-9.]+:([-0-9.]+)} $arrival -> late]} "no arrival at $pin"
    puts $gates_report "gclk_$region $corner $late"
  }
}
close $gates_report

write_db $::env(OUT).odb
write_def $::env(OUT).def
write_verilog $::env(OUT).v
