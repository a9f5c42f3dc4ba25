# Clock tree of one level, then setup and hold repair on the built tree

source flow/common.tcl
source flow/$level/setup.tcl

read_corner_libraries $repair_corners
read_db $::env(IN).odb
read_constraints $::env(SDC)
set_wire_values
set_routing_layers -signal $signal_layers
set_dont_use $dont_use

# SRAM clock pins
# The tree builder would put the SRAMs on a macro tree of their own, clocked
# well before the registers, so their pins are taken off the clock first.
set block [ord::get_db_block]
set macro_clocks {}
foreach inst [instances_of fakeram7_*] {
  set iterm [$inst findITerm clk]
  lappend macro_clocks $iterm
  $iterm disconnect
}

source flow/$level/clock.tcl

# Spare flops, left free for the tree builder until now
foreach inst [$block getInsts] {
  if {[string match spare_* [$inst getName]]} {
    $inst setDoNotTouch 1
  }
}

# Each SRAM clock pin then hangs on the register tree through a buffer of
# its own, driven from the net above the leaf buffer nearest to it. The
# SRAM pin loads about as much as a whole leaf cluster, which would slow
# that leaf's registers too.
proc leaf_buffers {} {
  set found {}
  foreach net [[ord::get_db_block] getNets] {
    set driver ""
    set sinks 0
    foreach iterm [$net getITerms] {
      if {[$iterm isOutputSignal]} {
        set driver [$iterm getInst]
      } elseif {[[$iterm getMTerm] getName] eq "CLK" && [string match SDF* [[[$iterm getInst] getMaster] getName]]} {
        incr sinks
      }
    }
    if {$driver ne "" && $sinks > 0 && [string match BUF* [[$driver getMaster] getName]]} {
      lappend found $driver
    }
  }
  return $found
}
set leaves [leaf_buffers]
require {[llength $leaves] > 0} "the clock tree has no leaf buffers"
set db [ord::get_db]
foreach iterm $macro_clocks {
  set pin [$iterm getBBox]
  set best ""
  set best_distance 0
  foreach leaf $leaves {
    set box [$leaf getBBox]
    set distance [expr {abs([$box xMin] - [$pin xMin]) + abs([$box yMin] - [$pin yMin])}]
    if {$best eq "" || $distance < $best_distance} {
      set best $leaf
      set best_distance $distance
    }
  }
  set parent [[$best findITerm A] getNet]
  set name [[$iterm getInst] getName]
  set buffer [odb::dbInst_create $block [$db findMaster $macro_clock_buffer] clkbuf_macro_[llength [$block getInsts]]]
  $buffer setLocation [$pin xMin] [$pin yMin]
  $buffer setPlacementStatus PLACED
  [$buffer findITerm A] connect $parent
  set net [odb::dbNet_create $block [$buffer getName]_out]
  $net setSigType CLOCK
  [$buffer findITerm Y] connect $net
  $iterm connect $net
  utl::report "$name/clk on [$buffer getName], fed from [$parent getName] above leaf [$best getName]"
}
detailed_placement

# Port budgets follow the tree, so the constraints are read again once it is
# built and its wires estimated, which refers every port delay to the
# register nearest the mean arrival.
estimate_parasitics -placement
set ::clock_tree_built 1
read_constraints $::env(SDC)
set summary $::env(OUT).summary.rpt
tee -file $summary {report_clock_skew}
tee -append -file $summary {report_clock_latency}
tee -append -file $summary {report_worst_slack -max}
tee -append -file $summary {report_worst_slack -min}

# Setup, then hold
# The SRAM's inputs get a larger hold margin than the registers, through an
# uncertainty on its clock pin that only this session sees: its hold times
# are long, and the estimate here misses the routed wires into its pins.
hold_port_tree $scan_enable
repair_timing -setup -setup_margin $setup_margin
foreach iterm $macro_clocks {
  set_clock_uncertainty -hold $macro_hold_margin [get_pins "[[$iterm getInst] getName]/[[$iterm getMTerm] getName]"]
}
repair_timing -hold -hold_margin $hold_margin
detailed_placement
optimize_mirroring
check_placement -verbose
estimate_parasitics -placement

# Reports, without the flow's own SRAM margin
foreach iterm $macro_clocks {
  set_clock_uncertainty -hold 0 [get_pins "[[$iterm getInst] getName]/[[$iterm getMTerm] getName]"]
}
tee -append -file $summary {report_cell_usage}
tee -append -file $summary {report_design_area}
tee -append -file $summary {report_clock_skew}
tee -append -file $summary {report_clock_latency}
foreach corner $repair_corners {
  tee -append -file $summary [list report_checks -corner $corner -path_delay max -format end -group_path_count 1]
  tee -append -file $summary [list report_checks -corner $corner -path_delay min -format end -group_path_count 1]
}
tee -append -file $summary {report_worst_slack -max}
tee -append -file $summary {report_tns -max}
tee -append -file $summary {report_worst_slack -min}
tee -append -file $summary {report_tns -min}
tee -file $::env(OUT).timing.rpt {report_checks -path_delay min_max -group_path_count 10 -fields {fanout capacitance slew}}

write_db $::env(OUT).odb
write_def $::env(OUT).def
write_verilog $::env(OUT).v
