# Clock insertion delay, skew and regional gate arrival, at the slow corner
# unless CORNER names another

source flow/common.tcl
source flow/$level/setup.tcl

set failures 0

proc verdict {name pass figure limit} {
  puts "check: $name [expr {$pass ? "pass" : "FAIL"}] $figure $limit"
  if {!$pass} {
    incr ::failures
  }
}

proc cannot_run {reason} {
  puts "check: clock-$::level FAIL $reason"
  exit 1
}

proc ps {value} {
  return [format %.1fps $value]
}

# Design and parasitics
# The partition is timed alone from its database. The top is timed flat,
# with every partition's netlist and parasitics in place, so that its sinks
# are the partitions' registers and not their abstracts.
set spef [expr {[info exists ::env(SPEF)] ? $::env(SPEF) : ""}]
set corner [expr {[info exists ::env(CORNER)] ? $::env(CORNER) : "slow"}]
if {$level eq "tracker_sc"} {
  set database $::env(IN).odb
  if {![file exists $database]} {
    cannot_run "missing $database"
  }
  read_libraries $corner
  read_db $database
} else {
  set flow_extra_lef {}
  set flow_extra_liberty {}
  lappend flow_macros fakeram7_128x64
  set netlist $::env(IN).v
  set partition_netlist $::env(PARTITION_NETLIST)
  set partition_spef $::env(PARTITION_SPEF)
  foreach file [list $netlist $spef $partition_netlist $partition_spef] {
    if {$file eq "" || ![file exists $file]} {
      cannot_run "missing [expr {$file eq "" ? "parasitics" : $file}]"
    }
  }
  read_libraries $corner
  read_verilog $partition_netlist
  read_verilog $netlist
  link_design -hier $design
}
read_constraints $::env(SDC)
set_propagated_clock [all_clocks]
if {$level eq "tracker_sc"} {
  if {$spef ne ""} {
    if {![file exists $spef]} {
      cannot_run "missing $spef"
    }
    read_spef $spef
  } else {
    set_wire_values
    estimate_parasitics -placement
  }
} else {
  read_spef $spef
  set partitions {}
  set channel [open $netlist]
  while {[gets $channel line] >= 0} {
    if {[regexp {^\s*tracker_sc\s+(\S+)\s*\(} $line -> name]} {
      lappend partitions $name
    }
  }
  close $channel
  if {[llength $partitions] != 8} {
    cannot_run "[llength $partitions] partitions found in $netlist"
  }
  foreach name $partitions {
    read_spef -path $name $partition_spef
  }
}

# A SPEF without the clock nets would leave the tree ideal
if {$spef ne ""} {
  tee -variable log {report_parasitic_annotation -report_unannotated}
  set bare 0
  foreach line [split $log \n] {
    if {[regexp {^\s+(\S+/\S+)$} $line -> name]} {
      set pin [get_pins -quiet $name]
      if {[llength $pin] == 1 && [llength [get_property $pin clocks]] > 0} {
        incr bare
      }
    }
  }
  if {$bare > 0} {
    cannot_run "$bare clock net drivers without parasitics in $spef"
  }
}

# Sinks
# Every flop and SRAM clock pin, clock gates aside. Each must hang on a
# leaf buffer of a built tree, or the figures below say nothing.
set sinks {}
set untreed 0
set leaf_nets [dict create]
set spares 0
foreach pin [all_registers -clock_pins] {
  set ref [get_property [get_cells -of_objects $pin] ref_name]
  if {[string match ICG* $ref]} continue
  if {[regexp {(^|/)spare_[^/]*/[^/]+$} [get_full_name $pin]]} {
    incr spares
    continue
  }
  lappend sinks $pin
  set net [get_full_name [get_nets -of_objects $pin]]
  if {![dict exists $leaf_nets $net]} {
    set drivers [get_pins -of_objects [get_nets $net] -filter "direction == output"]
    set leaf 0
    if {[llength $drivers] == 1} {
      set leaf [regexp {^(BUF|INV|HB)} [get_property [get_cells -of_objects [lindex $drivers 0]] ref_name]]
    }
    dict set leaf_nets $net $leaf
  }
  if {![dict get $leaf_nets $net]} {
    incr untreed
  }
}
if {[llength $sinks] == 0} {
  cannot_run "no register clock pins found"
}
if {$spares > 0} {
  puts "note: spare flops with tied clocks left out $spares"
}
if {$untreed > 0} {
  cannot_run "$untreed of [llength $sinks] clock pins hang on no tree buffer"
}

# Arrival of each sink, late and early with the constraints' derates
proc arrivals {pins which} {
  set values {}
  foreach pin $pins {
    set value [get_property $pin arrival_${which}_rise]
    if {![string is double -strict $value]} {
      cannot_run "no $which arrival at [get_full_name $pin]"
    }
    lappend values $value
  }
  return $values
}

# End of the unbranched stem from a clock source. The late and early
# arrivals there differ only by the derates on a path that every sink below
# shares, which is credited back to the skew, as the timer's reconvergence
# credit does. A net that enters one cell on several pins (the root mux,
# which synthesis built from an OA222 with the clock on two inputs) does
# not branch.
proc stem_end {pin} {
  for {set depth 0} {$depth < 64} {incr depth} {
    set loads [get_pins -of_objects [get_nets -of_objects $pin] -filter "direction == input"]
    set cells [lsort -unique [lmap load $loads {get_full_name [get_cells -of_objects $load]}]]
    if {[llength $cells] != 1} break
    set outputs [get_pins -of_objects [get_cells -of_objects [lindex $loads 0]] -filter "direction == output"]
    if {[llength $outputs] != 1} break
    set pin [lindex $outputs 0]
  }
  return $pin
}

proc shared_derate {source} {
  set end [stem_end $source]
  set late [get_property $end arrival_max_rise]
  set early [get_property $end arrival_min_rise]
  if {![string is double -strict $late] || ![string is double -strict $early]} {
    return 0.0
  }
  puts "note: stem from [get_full_name $source] to [get_full_name $end], [ps [expr {$late - $early}]] of derate credited"
  return [expr {$late - $early}]
}

proc clock_names {pin} {
  return [lmap clock [get_property $pin clocks] {get_name $clock}]
}

set late [arrivals $sinks max]
set early [arrivals $sinks min]

# Insertion delay, late, with derates
set insertion_limit 595.0
set worst 0.0
set worst_pin ""
foreach pin $sinks value $late {
  if {$value > $worst} {
    set worst $value
    set worst_pin [get_full_name $pin]
  }
}
verdict insertion-$level [expr {$worst <= $insertion_limit}] [ps $worst] [ps $insertion_limit]
puts "note: latest sink $worst_pin"

# Skew of one group of sinks: latest late arrival less earliest early one,
# less the derate on the stem that the group shares
proc group_skew {indices credit} {
  set high -1e9
  set low 1e9
  foreach index $indices {
    set high [expr {max($high, [lindex $::late $index])}]
    set low [expr {min($low, [lindex $::early $index])}]
  }
  return [expr {$high - $low - $credit}]
}

set skew_limit 80.0
set tree_budget 45.0
set hierarchy_limit 100.0

if {$level eq "tracker_sc"} {
  set indices {}
  for {set index 0} {$index < [llength $sinks]} {incr index} {
    lappend indices $index
  }
  set credit [shared_derate [lindex [get_property [get_clocks gclk_sc] sources] 0]]
  set skew [group_skew $indices $credit]
  verdict skew-$level [expr {$skew <= $skew_limit}] [ps $skew] [ps $skew_limit]
} else {
  # Groups: each partition, the top's own dsp sinks, and all dsp sinks
  set groups [dict create]
  set on_trunk 0
  set index 0
  foreach pin $sinks {
    set clocks [clock_names $pin]
    if {"dsp_clk" in $clocks} {
      incr on_trunk
    }
    set name [get_full_name $pin]
    if {[regexp {^([^/]+)/} $name -> prefix] && $prefix in $partitions} {
      dict lappend groups $prefix $index
      dict lappend groups dsp $index
    } elseif {[lsearch -glob $clocks gclk_*] >= 0} {
      dict lappend groups top $index
      dict lappend groups dsp $index
    }
    incr index
  }

  foreach name {top dsp} {
    if {![dict exists $groups $name]} {
      cannot_run "no $name sinks on the regional gates"
    }
  }

  # No register on the trunk ahead of the regional gates
  verdict trunk-registers [expr {$on_trunk == 0}] $on_trunk 0

  foreach name $partitions {
    if {![dict exists $groups $name]} {
      cannot_run "no sinks found in $name"
    }
    set source [lindex [get_property [get_clocks gclk_[string map {u_ ""} $name]] sources] 0]
    set skew [group_skew [dict get $groups $name] [shared_derate $source]]
    verdict skew-$name [expr {$skew <= $skew_limit}] [ps $skew] [ps $skew_limit]
  }
  set skew [group_skew [dict get $groups top] [shared_derate [lindex [get_property [get_clocks gclk_top] sources] 0]]]
  verdict skew-top [expr {$skew <= $skew_limit}] [ps $skew] [ps $skew_limit]
  set skew [group_skew [dict get $groups dsp] [shared_derate [get_ports dsp_clk]]]
  verdict skew-hierarchy [expr {$skew <= $hierarchy_limit}] [ps $skew] [ps $hierarchy_limit]
}

# Nominal figures, without derates
unset_timing_derate
set late [arrivals $sinks max]
set early [arrivals $sinks max]

if {$level eq "tracker_sc"} {
  set skew [group_skew $indices 0.0]
  verdict skew-budget-$level [expr {$skew <= $tree_budget}] [ps $skew] [ps $tree_budget]
} else {
  foreach name [concat $partitions top] {
    set skew [group_skew [dict get $groups $name] 0.0]
    verdict skew-budget-$name [expr {$skew <= $tree_budget}] [ps $skew] [ps $tree_budget]
  }

  # Arrival at the nine regional gates
  set gates {}
  set gate_clocks {}
  foreach clock [get_clocks gclk_*] {
    set cell [get_cells -of_objects [lindex [get_property $clock sources] 0]]
    set pin [get_pins -of_objects $cell -filter "direction == input && name == CLK"]
    if {[llength $pin] == 1} {
      lappend gates $pin
      lappend gate_clocks [get_name $clock]
    }
  }
  if {[llength $gates] != 9} {
    cannot_run "[llength $gates] regional gates found"
  }
  set gate_arrivals [arrivals $gates max]
  set spread [expr {[tcl::mathfunc::max {*}$gate_arrivals] - [tcl::mathfunc::min {*}$gate_arrivals]}]
  verdict gate-spread [expr {$spread <= 25.0}] [ps $spread] [ps 25.0]
  verdict gate-spread-budget [expr {$spread <= 15.0}] [ps $spread] [ps 15.0]
  puts "note: gate arrivals [join [lmap clock $gate_clocks value $gate_arrivals {list $clock [ps $value]}] {, }]"

  # A generated clock's sinks must carry the trunk's delay in their arrival
  set earliest_gate [tcl::mathfunc::min {*}$gate_arrivals]
  foreach index [dict get $groups dsp] {
    if {[lindex $late $index] < $earliest_gate} {
      cannot_run "[get_full_name [lindex $sinks $index]] arrives before the gates, so the trunk is left out of its arrival"
    }
  }
}

exit [expr {$failures > 0}]
