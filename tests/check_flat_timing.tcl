# Setup and hold of the whole top, flat, in one mode at one corner

source flow/common.tcl
source flow/$level/setup.tcl

set mode $::env(MODE)
set corner $::env(CORNER)
set name flat-$mode-$corner
set failures 0
set started [clock milliseconds]

proc verdict {check pass figure limit} {
  puts "check: $::name-$check [expr {$pass ? "pass" : "FAIL"}] $figure $limit"
  if {!$pass} {
    incr ::failures
  }
}

proc cannot_run {reason} {
  puts "check: $::name FAIL $reason"
  exit 1
}

proc ps {value} {
  return [format %.1fps $value]
}

# Inputs
set netlist $::env(NETLIST)
set spef $::env(SPEF)
set partition_netlist $::env(PARTITION_NETLIST)
set partition_spef $::env(PARTITION_SPEF)
set sdc $::env(SDC)
foreach file [list $netlist $spef $partition_netlist $partition_spef $sdc] {
  if {$file eq "" || ![file isfile $file]} {
    cannot_run "missing [expr {$file eq "" ? "input" : $file}]"
  }
}
if {$mode ni {func shift} || $corner ni {slow fast}} {
  cannot_run "unknown mode $mode or corner $corner"
}

# Design
# Each partition is its own gate-level netlist, and both SRAMs are timed by
# their Liberty. The linker gives each copy its own module name
# (tracker_sc_u_sc1 and so on).
set flow_extra_lef {}
set flow_extra_liberty {}
lappend flow_macros fakeram7_128x64
read_libraries $corner
read_verilog $partition_netlist
read_verilog $netlist
link_design -hier $design

set partitions {}
for {set index 0} {$index < 8} {incr index} {
  set cell [get_cells -quiet u_sc$index]
  if {[llength $cell] != 1 || ![string match tracker_sc* [get_property $cell ref_name]]} {
    cannot_run "no partition u_sc$index in $netlist"
  }
  lappend partitions u_sc$index
}
puts "note: [llength [get_cells -hierarchical *]] instances"

# Parasitics, the partition's file once for each copy
read_spef $spef
foreach partition $partitions {
  read_spef -path $partition $partition_spef
}

# Port delay reference
# The top's constraints count port delays from the register nearest the mean
# clock arrival. In the top's own session the partitions are macros, so that
# mean covers the top's registers alone, and the chip's neighbours align to
# the top's port registers too. Read flat it would take in every partition
# register on scan_clk, so the constraints are read from a copy in which the
# reference is taken over the top's registers only.
proc top_reference {clock} {
  set_propagated_clock [all_clocks]
  set top {}
  set sum 0.0
  set all {}
  foreach pin [all_registers -rise_clock $clock -edge_triggered -clock_pins] {
    set cell [get_cells -of_objects $pin]
    if {[get_property $cell is_macro] || [get_property [get_lib_cells -of_objects $cell] is_clock_gate]} continue
    set arrival [expr {([get_property $pin arrival_min_rise] + [get_property $pin arrival_max_rise]) / 2}]
    set name [get_full_name $pin]
    lappend all $arrival
    if {[lindex [split $name /] 0] ni $::partitions} {
      lappend top [list $name $arrival $pin]
      set sum [expr {$sum + $arrival}]
    }
  }
  if {[llength $top] == 0} {
    cannot_run "no register of the top on $clock"
  }
  set mean [expr {$sum / [llength $top]}]
  set nearest {}
  foreach register [lsort -index 0 $top] {
    if {$nearest eq "" || abs([lindex $register 1] - $mean) < abs([lindex $nearest 1] - $mean)} {
      set nearest $register
    }
  }
  lassign $nearest name arrival pin
  set all_mean [expr {[tcl::mathop::+ {*}$all] / [llength $all]}]
  puts "note: port delays on $clock count from $name at [ps $arrival], for the mean [ps $mean] of the top's [llength $top] registers (all [llength $all] registers [ps $all_mean])"
  return [list -clock $clock -reference_pin $pin]
}

# Constraints
# The port budgets count from the built tree, so they are read after the
# parasitics. Their port loads take effect only once the top's SPEF is read
# again.
set file [open $sdc]
set text [read $file]
close $file
regsub -all {\[at_mean_arrival\s+([^]\s]+)\]} $text {[top_reference \1]} text
if {[regexp {at_mean_arrival|mean_clock_arrival} $text]} {
  cannot_run "a clock arrival in $sdc that the check cannot take over"
}
set file [file tempfile copy flat_constraints.sdc]
puts -nonewline $file $text
close $file
set ::clock_tree_built 1
read_constraints $copy
file delete $copy
set_propagated_clock [all_clocks]
read_spef $spef

# The top's constraints derate only the top's own SRAM. The partitions' SRAM
# also has a typical view only, so it gets the doubled derate that the
# partition's constraints give it.
set_timing_derate -early -cell_delay 0.90 [get_lib_cells */fakeram7_128x64]
set_timing_derate -late -cell_delay 1.10 [get_lib_cells */fakeram7_128x64]

# A pin or port that drives or receives nothing
proc dangling {name} {
  set object [get_pins -quiet $name]
  if {[llength $object] == 0} {
    set object [get_ports -quiet $name]
  }
  set net [get_nets -quiet -of_objects $object]
  if {[llength $net] == 0} {
    return 1
  }
  set others [llength [get_pins -quiet -of_objects $net]]
  incr others [llength [get_ports -quiet -of_objects $net]]
  return [expr {$others <= 1}]
}

# Spare cells carry tied clocks and open outputs, and no check counts them
proc spare_pin {name} {
  return [regexp {(^|/)spare_[^/]*/[^/]+$} $name]
}

proc listing {names} {
  return "[join [lrange $names 0 9] { }][expr {[llength $names] > 10 ? " ..." : ""}]"
}

# Annotation
# Every driver with a load must have all its parasitics, in the partition
# copies and in the top. Outputs that drive nothing, such as the unused
# carry of a full adder, have no net in the SPEF.
tee -variable log {report_parasitic_annotation -report_unannotated}
set bare [dict create top {} partitions {}]
set section ""
foreach line [split $log \n] {
  if {[regexp {^Found \d+ (partially )?unannotated} $line]} {
    set section $line
    continue
  }
  if {$section eq "" || ![regexp {^\s+(\S+)$} $line -> pin] || [dangling $pin]} continue
  set level [expr {[lindex [split $pin /] 0] in $partitions ? "partitions" : "top"}]
  dict lappend bare $level $pin
}
foreach level {partitions top} {
  set pins [dict get $bare $level]
  verdict $level-parasitics [expr {[llength $pins] == 0}] [llength $pins] 0
  if {[llength $pins] > 0} {
    puts "note: $level drivers without parasitics [listing $pins]"
    puts "drivers without parasitics in the $level:\n[join $pins \n]"
  }
}

# Unconstrained endpoints, beyond those that the top's settings allow and
# the unused input ports
tee -variable log {check_setup -verbose -unconstrained_endpoints -no_clock}
set untimed {}
set unused {}
set spare_pins 0
set listed 0
foreach line [split $log \n] {
  if {[regexp {There (are|is) \d+} $line]} {
    set listed 1
  } elseif {$listed && [regexp {^\s+(\S+)$} $line -> pin]} {
    set allowed 0
    foreach pattern $unconstrained_allowed {
      if {[string match $pattern $pin]} {
        set allowed 1
      }
    }
    if {$allowed} continue
    if {[spare_pin $pin]} {
      incr spare_pins
      continue
    }
    if {[llength [get_ports -quiet $pin]] == 1 && [dangling $pin]} {
      lappend unused $pin
    } else {
      lappend untimed $pin
    }
  }
}
verdict unconstrained [expr {[llength $untimed] == 0}] [llength $untimed] 0
if {[llength $untimed] > 0} {
  puts "note: unconstrained [listing $untimed]"
}
if {[llength $unused] > 0} {
  puts "note: unused input ports [listing $unused]"
}
puts "note: spare pins left out of the unconstrained count $spare_pins"

# Partition internals
# Every register of each copy must be clocked, and each copy must have the
# same number of timed endpoints. The untimed ones are listed in the log.
set unclocked 0
foreach pin [all_registers -clock_pins] {
  set prefix [lindex [split [get_full_name $pin] /] 0]
  if {[spare_pin [get_full_name $pin]]} continue
  if {$prefix in $partitions && [llength [get_property $pin clocks]] == 0} {
    incr unclocked
  }
}
verdict partition-unclocked [expr {$unclocked == 0}] $unclocked 0

# The top's constraints set the mode at its own ports. Inside each copy the
# test and scan enables must carry the values that the partition's own
# constraints of the mode give them.
set expected [dict get {func 0 shift 1} $mode]
set held 0
set loads 0
foreach partition $partitions {
  foreach port {test_mode scan_en} {
    set net [get_nets -quiet $partition/$port]
    if {[llength $net] != 1} {
      cannot_run "no net $partition/$port"
    }
    foreach pin [get_pins -quiet -of_objects $net -filter "direction == input"] {
      incr loads
      if {[sta::pin_sim_logic_value $pin] eq $expected} {
        incr held
      }
    }
  }
}
verdict partition-mode [expr {$loads > 0 && $held == $loads}] $held $loads

set timed [dict create]
set untimed [dict create]
foreach partition $partitions {
  dict set timed $partition 0
  dict set untimed $partition {}
}
set inner_setup 1e6
set inner_hold 1e6
foreach pin [sta::endpoints] {
  set pin_name [get_full_name $pin]
  set prefix [lindex [split $pin_name /] 0]
  if {![dict exists $timed $prefix] || [spare_pin $pin_name]} continue
  set slack [get_property $pin slack_max]
  if {[string is double -strict $slack] && abs($slack) < 1e6} {
    dict incr timed $prefix
    set inner_setup [expr {min($inner_setup, $slack)}]
  } else {
    dict lappend untimed $prefix $pin_name
  }
  set slack [get_property $pin slack_min]
  if {[string is double -strict $slack] && abs($slack) < 1e6} {
    set inner_hold [expr {min($inner_hold, $slack)}]
  }
}
set counts [dict values $timed]
set least [tcl::mathfunc::min {*}$counts]
set most [tcl::mathfunc::max {*}$counts]
verdict partition-endpoints [expr {$least > 0 && $least == $most}] $least $most
puts "note: timed endpoints in each partition $least, untimed [llength [dict get $untimed u_sc0]] ([listing [dict get $untimed u_sc0]])"
puts "note: worst slack at the partitions' endpoints, setup [ps $inner_setup], hold [ps $inner_hold]"
foreach partition $partitions {
  puts "untimed endpoints in $partition:\n[join [dict get $untimed $partition] \n]"
}

# Setup and hold
# Scan flops' D checks stay timed in shift, as sign-off times them.
foreach {check delay} {setup max hold min} {
  set failing [sta::endpoint_violation_count $delay]
  set paths [find_timing_paths -path_delay $delay -group_path_count 1 -sort_by_slack]
  if {[llength $paths] == 0} {
    cannot_run "no $check paths"
  }
  set path [lindex $paths 0]
  set worst [get_property $path slack]
  set start [get_full_name [get_property $path startpoint]]
  set end [get_full_name [get_property $path endpoint]]
  verdict $check [expr {$worst >= 0}] [ps $worst] 0ps
  puts "note: $name-$check $failing failing endpoints, worst from $start to $end"
  if {$failing > 0} {
    report_checks -path_delay $delay -slack_max 0 -group_path_count $failing -endpoint_path_count 1 -format end
    report_checks -path_delay $delay -fields {fanout capacitance slew}
  }
}

set status [open /proc/[pid]/status]
regexp {VmHWM:\s+(\d+)} [read $status] -> peak
close $status
puts "note: $name took [expr {([clock milliseconds] - $started) / 1000}] s and [expr {$peak / 1024}] MB"

exit [expr {$failures > 0}]
