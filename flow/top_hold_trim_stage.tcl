# Hold buffers taken back on the routed top, where hold at FF keeps enough
# without them
#
# The top's hold repair on the global routes reads the top's tree about
# 70 ps later at FF than the extracted routes do (against about 30 ps for
# the partitions' clock pins), so it buffers paths from the partitions for
# a skew that the routed tree does not have. STEP picks the session:
#
#   measure  one mode (SDC) at FF: each hold buffer's hold slack, and its
#            delay on the early path, into OUT.slacks
#   trim     reads the functional and shift measures (TRIM_MEASURES, in
#            that order), removes buffers and routes again
#
# A run of single-load hold buffers is one chain, since the same paths go
# through each of them. The trim session times the functional mode and
# follows each removal, so that two chains on one path do not both spend
# its slack. A chain keeps buffers enough for TRIM_FLOOR ps of hold at FF
# in both modes, and its slowest buffers go first. Chains in the cones into
# registers named by TRIM_KEEP (instance patterns, comma-separated), or that
# end at an SRAM, are kept whole, and the setup repairs leave those cones
# alone. The flow times port paths without the clock
# reconvergence credit that sign-off gives an input's reference pin, and so
# does the flat check: a register named by TRIM_PORT_REGISTERS that misses
# TRIM_PORT_SETUP ps of setup at SS gives up hold buffers on its worst path,
# slowest at SS first, while their chain keeps TRIM_PORT_FLOOR ps of hold,
# and on the routes its port's input buffer may take SLVT.
# TRIM_SLVT names cells (instance patterns) that take their SLVT twin, and
# TRIM_SLVT_DRIVERS pins whose driver does, in the same footprint. Setup is
# then repaired to TRIM_SETUP_MARGIN ps at SS outside the port paths.

source flow/common.tcl
source flow/$level/setup.tcl
source tools/trim_hooks.tcl

set step $::env(STEP)
require {$step in {measure trim}} "unknown step $step"

proc hold_buffers {} {
  set found {}
  foreach inst [[ord::get_db_block] getInsts] {
    if {[string match hold* [$inst getName]]} {
      lappend found $inst
    }
  }
  return $found
}

# Measure
if {$step eq "measure"} {
  read_corner_libraries {fast}
  read_db $::env(IN).odb
  set_wire_values
  extract_parasitics -for_timing -ext_model_file $platform/rcx_patterns.rules
  set ::clock_tree_built 1
  read_constraints $::env(SDC)
  set channel [open $::env(OUT).slacks w]
  foreach inst [hold_buffers] {
    set name [$inst getName]
    set input [get_pins $name/A]
    set output [get_pins $name/Y]
    set slack [get_property $output slack_min]
    set delay 0.0
    foreach edge {rise fall} {
      set from [get_property $input arrival_min_$edge]
      set to [get_property $output arrival_min_$edge]
      if {[string is double -strict $from] && [string is double -strict $to]} {
        set delay [expr {max($delay, $to - $from)}]
      }
    }
    if {![string is double -strict $slack]} {
      set slack 1e9
    }
    puts $channel "$name $slack $delay"
  }
  close $channel
  utl::report "[llength [hold_buffers]] hold buffers measured"
  exit
}

# Trim
read_corner_libraries {slow fast}
read_db $::env(IN).odb
set block [ord::get_db_block]
set db [ord::get_db]
set_wire_values
set_dont_use $dont_use
set_routing_layers -signal $signal_layers
set_routing_layers -clock $clock_layers
set route_layers [list -bottom_routing_layer $bottom_route_layer -top_routing_layer $top_layer]
extract_parasitics -for_timing -ext_model_file $platform/rcx_patterns.rules
set ::clock_tree_built 1
read_constraints $::env(SDC)
set summary $::env(OUT).summary.rpt
tee -file $summary {report_design_area}
tee -append -file $summary {report_worst_slack -max}
tee -append -file $summary {report_worst_slack -min}

# Measures: the functional mode's first, then shift's
lassign [split $::env(TRIM_MEASURES) ,] func_file shift_file
proc read_measure {file} {
  set values [dict create]
  set channel [open $file]
  while {[gets $channel line] >= 0} {
    lassign $line name value time
    dict set values $name [list $value $time]
  }
  close $channel
  return $values
}
set func_measure [read_measure $func_file]
set shift_measure [read_measure $shift_file]
set delay [dict create]
dict for {name pair} $func_measure {
  dict set delay $name [expr {max([lindex $pair 1], [lindex [dict get $shift_measure $name] 1])}]
}

proc matches {name patterns} {
  foreach pattern [split $patterns ,] {
    if {$pattern ne "" && [string match $pattern $name]} {
      return 1
    }
  }
  return 0
}

# The one load of a hold buffer, if it has one
proc single_load {inst} {
  set net [[$inst findITerm Y] getNet]
  set loads {}
  foreach term [$net getITerms] {
    if {[$term isInputSignal]} {
      lappend loads [$term getInst]
    }
  }
  if {[llength $loads] == 1 && [llength [$net getBTerms]] == 0} {
    return [lindex $loads 0]
  }
  return ""
}

# Chains
set next [dict create]
set has_previous [dict create]
foreach inst [hold_buffers] {
  set load [single_load $inst]
  if {$load ne "" && [string match hold* [$load getName]]} {
    dict set next [$inst getName] [$load getName]
    dict set has_previous [$load getName] 1
  }
}
set chains {}
foreach inst [hold_buffers] {
  set name [$inst getName]
  if {[dict exists $has_previous $name]} continue
  set chain [list $name]
  while {[dict exists $next [lindex $chain end]]} {
    lappend chain [dict get $next [lindex $chain end]]
  }
  lappend chains $chain
}

# Hold slack of a chain's paths at FF in both modes, less the removals so
# far. The session times the functional mode and follows every removal;
# shift adds its own measure where it is lower. Paths timed in shift alone
# (into scan inputs) take their measure less what their chain has lost.
set lost [dict create]
proc chain_slack {chain} {
  set last ""
  foreach name $chain {
    if {![dict exists $::removed $name]} {
      set last $name
    }
  }
  require {$last ne ""} "no buffer left in the chain of [lindex $chain 0]"
  set live [get_property [get_pins $last/Y] slack_min]
  set func [lindex [dict get $::func_measure $last] 0]
  set shift [lindex [dict get $::shift_measure $last] 0]
  set spent [expr {[dict exists $::lost $chain] ? [dict get $::lost $chain] : 0.0}]
  if {![string is double -strict $live] || $func > 1e8} {
    return [expr {$shift - $spent}]
  }
  return [expr {$live + min(0.0, $shift - $func)}]
}

proc remove_hold_buffers {chain names} {
  set time 0.0
  foreach name $names {
    set time [expr {$time + [dict get $::delay $name]}]
  }
  dict incr ::lost $chain 0
  dict set ::lost $chain [expr {[dict get $::lost $chain] + $time}]
  remove_buffers {*}$names
  foreach name $names {
    dict set ::removed $name 1
  }
}

# Sinks of a chain, found from its last buffer
proc chain_sinks {last} {
  set sinks {}
  set net [[[ord::get_db_block] findInst $last] findITerm Y]
  foreach term [[$net getNet] getITerms] {
    if {[$term isInputSignal]} {
      lappend sinks [$term getInst]
    }
  }
  return $sinks
}

# Cells and nets in the cones into the given pins of the registers that
# the patterns name
proc register_cones {patterns pins} {
  set cells {}
  set nets {}
  foreach inst [[ord::get_db_block] getInsts] {
    set name [$inst getName]
    if {![matches $name $patterns]} continue
    foreach pin $pins {
      if {[$inst findITerm $pin] eq "NULL"} continue
      foreach cell [get_fanin -to [get_pins $name/$pin] -only_cells] {
        if {[get_full_name $cell] ne ""} {
          lappend cells [get_full_name $cell]
        }
      }
    }
  }
  set cells [lsort -unique $cells]
  foreach name $cells {
    foreach term [[[ord::get_db_block] findInst $name] getITerms] {
      set net [$term getNet]
      if {$net ne "NULL" && [$net getSigType] eq "SIGNAL"} {
        lappend nets [$net getName]
      }
    }
  }
  return [list $cells [lsort -unique $nets]]
}

set floor $::env(TRIM_FLOOR)
set port_floor $::env(TRIM_PORT_FLOOR)
set keep $::env(TRIM_KEEP)
set port_registers $::env(TRIM_PORT_REGISTERS)
set removed [dict create]
set chain_of [dict create]
set kept [dict create]
set ported [dict create]
# Every path into a kept register keeps its hold buffers, and the repairs
# below leave those cones and the port cones alone
lassign [register_cones $keep {D SI}] keep_cells keep_nets
lassign [register_cones $port_registers {D}] port_cells port_nets
set guarded [lsort -unique [concat $keep_cells $keep_nets $port_cells $port_nets]]
set in_keep [dict create]
foreach name $keep_cells {
  dict set in_keep $name 1
}
foreach chain $chains {
  foreach name $chain {
    require {[dict exists $func_measure $name] && [dict exists $shift_measure $name]} "$name was not measured"
    dict set chain_of $name $chain
    if {[dict exists $in_keep $name]} {
      dict set kept $chain 1
    }
  }
  foreach sink [chain_sinks [lindex $chain end]] {
    set name [$sink getName]
    if {[[$sink getMaster] isBlock] || [matches $name $keep]} {
      dict set kept $chain 1
    }
    if {[matches $name $port_registers]} {
      dict set ported $chain 1
    }
  }
}

# Fill and routes make way for the edits
remove_fillers
global_route -start_incremental

# SLVT twin in the same footprint
proc slvt_twin {inst} {
  set master [[$inst getMaster] getName]
  require {[regexp {^(.+_ASAP7_75t_)(R|L|SL)$} $master -> stem]} "$master has no threshold suffix"
  set twin [$::db findMaster ${stem}SL]
  require {$twin ne "NULL"} "no SLVT twin of $master"
  $inst swapMaster $twin
  utl::report "[$inst getName]: $master to [$twin getName]"
}

# Port paths short of setup at SS, worst first
proc endpoint_slack {pin delay} {
  set paths [find_timing_paths -path_delay $delay -corner slow -to $pin]
  if {[llength $paths] == 0} {
    return 1e9
  }
  return [get_property [lindex $paths 0] slack]
}
set port_target $::env(TRIM_PORT_SETUP)
set short {}
foreach inst [$block getInsts] {
  set name [$inst getName]
  if {![matches $name $port_registers] || [$inst findITerm D] eq "NULL"} continue
  set slack [endpoint_slack [get_pins $name/D] max]
  if {$slack < $port_target} {
    lappend short [list $slack $name]
  }
}
set port_removed 0
foreach entry [lsort -real -index 0 $short] {
  lassign $entry before name
  set pin [get_pins $name/D]
  set slack $before
  while {$slack < $port_target} {
    set path [lindex [find_timing_paths -path_delay max -corner slow -to $pin] 0]
    set candidates {}
    set previous ""
    foreach point [get_property $path points] {
      set point_pin [get_property $point pin]
      set arrival [get_property $point arrival]
      set cell [get_cells -quiet -of_objects $point_pin]
      if {[llength $cell] == 1 && [get_property $point_pin direction] eq "output"} {
        set buffer [get_full_name $cell]
        if {[string match hold* $buffer] && ![dict exists $kept [dict get $chain_of $buffer]]} {
          lappend candidates [list [expr {$arrival - $previous}] $buffer]
        }
      }
      set previous $arrival
    }
    set done 0
    foreach candidate [lsort -real -decreasing -index 0 $candidates] {
      set buffer [lindex $candidate 1]
      set chain [dict get $chain_of $buffer]
      if {[chain_slack $chain] - [dict get $delay $buffer] >= $port_floor} {
        remove_hold_buffers $chain [list $buffer]
        dict set ported $chain 1
        incr port_removed
        set done 1
        break
      }
    }
    if {!$done} break
    set slack [endpoint_slack $pin max]
  }
  utl::report "$name: setup [format %.1f $before] to [format %.1f $slack] ps at SS"
}
utl::report "$port_removed hold buffers removed on port paths"

# Other chains, most slack first
set order {}
foreach chain $chains {
  if {[dict exists $kept $chain] || [dict exists $ported $chain]} continue
  lappend order [list [chain_slack $chain] $chain]
}
foreach entry [lsort -real -decreasing -index 0 $order] {
  set chain [lindex $entry 1]
  set left [expr {[chain_slack $chain] - $floor}]
  set chosen {}
  foreach pair [lsort -real -decreasing -index 0 [lmap name $chain {list [dict get $delay $name] $name}]] {
    lassign $pair time name
    if {$time <= $left} {
      set left [expr {$left - $time}]
      lappend chosen $name
    }
  }
  if {[llength $chosen] > 0} {
    remove_hold_buffers $chain $chosen
  }
}
utl::report "[llength $chains] chains of [llength [dict keys $chain_of]] hold buffers, [dict size $kept] kept whole; [dict size $removed] buffers removed"

# Threshold swaps in the same footprint
foreach inst [$block getInsts] {
  if {[matches [$inst getName] $::env(TRIM_SLVT)]} {
    slvt_twin $inst
  }
}
foreach pattern [split $::env(TRIM_SLVT_DRIVERS) ,] {
  if {$pattern eq ""} continue
  set pins [get_pins $pattern]
  require {[llength $pins] > 0} "no pin matches $pattern"
  foreach pin $pins {
    set driver [lindex [get_pins -of_objects [get_nets -of_objects $pin] -filter "direction == output"] 0]
    slvt_twin [$block findInst [get_full_name [get_cells -of_objects $driver]]]
  }
}

# Setup
# The paths left short of the margin at SS are repaired a few cells at a
# time, with no cell moved and the clock tree left as it is, outside the
# port cones, where hold at FF is what holds setup back, and the kept
# cones.
set_dont_touch $guarded
repair_setup_in_place $::env(TRIM_SETUP_MARGIN)
unset_dont_touch $guarded
report_worst_slack -max

# Routes
# The nets that the removed buffers joined have lost their wires and are
# routed again.
detailed_placement
check_placement -verbose
tee -variable route_log {global_route -end_incremental -verbose}
set totals [regexp -all -inline -line {^Total\s.*/\s*(\d+)\s*$} $route_log]
require {[llength $totals] > 0} "no congestion total in the route report"
# A gcell edge over the capacity that the global router holds back for pin
# access may go to the detailed router while it still has free tracks, as
# the router reports. Its routes must then end without a violation.
set overflow [lindex $totals end]
if {$overflow > 0} {
  require {[overflow_has_free_tracks $route_log]} "global routes overflow by $overflow tracks"
  utl::report "$overflow tracks over the adjusted capacity, on gcell edges with free tracks"
}
filler_placement $fill_cells
global_connect
check_placement -verbose
tee -variable route_log [list detailed_route {*}$route_layers -output_drc $::env(OUT).drc.rpt -verbose 1]
set counts [regexp -all -inline {Number of violations = (\d+)} $route_log]
require {[llength $counts] > 0} "no violation count from the detailed router"
require {[lindex $counts end] == 0} "[lindex $counts end] routing violations after the trim"
set antennas [check_antennas -report_file $::env(OUT).antenna.rpt]
require {$antennas == 0} "$antennas antenna violations after the trim"

extract_parasitics -for_timing -ext_model_file $platform/rcx_patterns.rules

# Port input buffers
# On the extracted routes, a port register still short of TRIM_PORT_SETUP
# at SS has its port's input buffer take its SLVT twin, in the same
# footprint, where hold at FF keeps TRIM_PORT_FLOOR ps. The buffer drives
# the long wire from the pin, and gains about three times as much at SS as
# it loses at FF.
foreach inst [$block getInsts] {
  set name [$inst getName]
  if {![matches $name $port_registers] || [$inst findITerm D] eq "NULL"} continue
  set pin [get_pins $name/D]
  set before [endpoint_slack $pin max]
  if {$before >= $port_target} continue
  set path [lindex [find_timing_paths -path_delay max -corner slow -to $pin] 0]
  foreach point [get_property $path points] {
    set point_pin [get_property $point pin]
    set cell [get_cells -quiet -of_objects $point_pin]
    if {[llength $cell] != 1 || [get_property $point_pin direction] ne "output"} continue
    set buffer [$block findInst [get_full_name $cell]]
    set old [$buffer getMaster]
    if {![string match input* [$buffer getName]] || [string match *_SL [$old getName]]} continue
    slvt_twin $buffer
    if {[get_property $point_pin slack_min] < $port_floor} {
      $buffer swapMaster $old
      utl::report "[$buffer getName]: back to [$old getName] for hold"
    }
    break
  }
  utl::report "$name: setup [format %.1f $before] to [format %.1f [endpoint_slack $pin max]] ps at SS on the routes"
}
# Setup on the extracted routes
# The routes cost the slot table's paths 5 to 10 ps, so setup is repaired
# once more on the extracted wires, outside the port cones, and routed.
remove_fillers
set_dont_touch $guarded
repair_on_extracted_wires $::env(TRIM_SETUP_MARGIN) 0 [list -ext_model_file $platform/rcx_patterns.rules -exact] $route_layers
unset_dont_touch $guarded
filler_placement $fill_cells
global_connect
check_placement -verbose
tee -variable route_log [list detailed_route {*}$route_layers -output_drc $::env(OUT).drc.rpt -verbose 1]
set counts [regexp -all -inline {Number of violations = (\d+)} $route_log]
require {[llength $counts] > 0} "no violation count from the detailed router"
require {[lindex $counts end] == 0} "[lindex $counts end] routing violations after the repair"
set antennas [check_antennas -report_file $::env(OUT).antenna.rpt]
require {$antennas == 0} "$antennas antenna violations after the repair"
extract_parasitics -for_timing -ext_model_file $platform/rcx_patterns.rules

tee -append -file $summary {report_design_area}
tee -append -file $summary {report_worst_slack -max}
tee -append -file $summary {report_worst_slack -min}
tee -file $::env(OUT).timing.rpt {report_checks -path_delay min_max -group_path_count 20 -fields {fanout capacitance slew}}

write_db $::env(OUT).odb
write_def $::env(OUT).def
write_verilog $::env(OUT).v
