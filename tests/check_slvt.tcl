# Share of SLVT cells in one level's netlist: tclsh check_slvt.tcl LEVEL NETLIST

lassign $argv level netlist
set limit 35.0
set blocks {fakeram7_128x64 fakeregfile_128x64 tracker_sc}
set keywords {module endmodule input output inout wire assign supply0 supply1}

if {![file exists $netlist]} {
  puts "check: slvt-$level FAIL missing $netlist"
  exit 1
}

# Instances by threshold voltage
# Taps, fill and decaps carry no logic and stay out of the count.
set counts [dict create SL 0 L 0 R 0 physical 0 block 0]
set unknown {}
set channel [open $netlist]
while {[gets $channel line] >= 0} {
  if {![regexp {^\s+([A-Za-z_]\w*)\s+(\\\S+|[A-Za-z_][\w$]*)\s*\(} $line -> master name]} continue
  if {$master in $keywords} continue
  if {[regexp {^(TAPCELL|FILLER|DECAP)\w*_ASAP7_75t_(R|L|SL)$} $master]} {
    dict incr counts physical
  } elseif {[regexp {_ASAP7_75t_(R|L|SL)$} $master -> vt]} {
    dict incr counts $vt
  } elseif {$master in $blocks} {
    dict incr counts block
  } else {
    lappend unknown $master
  }
}
close $channel

set cells [expr {[dict get $counts SL] + [dict get $counts L] + [dict get $counts R]}]
if {[llength $unknown] > 0 || $cells == 0} {
  puts "check: slvt-$level FAIL $cells cells read, unknown masters [lrange [lsort -unique $unknown] 0 4]"
  exit 1
}
set share [expr {100.0 * [dict get $counts SL] / $cells}]
set pass [expr {$share <= $limit}]
puts [format "check: slvt-%s %s %.1f%% %.0f%%" $level [expr {$pass ? "pass" : "FAIL"}] $share $limit]
puts [format "note: %d cells, %d SLVT, %d LVT, %d RVT, %d taps and fill, %d blocks" $cells \
  [dict get $counts SL] [dict get $counts L] [dict get $counts R] [dict get $counts physical] [dict get $counts block]]
exit [expr {!$pass}]
