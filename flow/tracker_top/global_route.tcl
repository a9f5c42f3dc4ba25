# Top repair on the global routes

# Nets in the full spine route longer than placement estimated, and its short
# nets run on M2 to M4 at two to three times the resistance of M6 and M7, so
# setup is repaired again on the routes.

# Slack and overflow before the repair
report_worst_slack -max
report_tns
proc route_overflow {text} {
  set totals [regexp -all -inline -line {^Total\s.*/\s*(\d+)\s*$} $text]
  require {[llength $totals] > 0} "no congestion total in the route report"
  return [lindex $totals end]
}
set channel [open $::env(OUT).route.rpt]
set overflow_before [route_overflow [read $channel]]
close $channel
set slack_before [sta::worst_slack -max]

# The electrical repair also buffers nets over the partitions for their
# edges, which no limit asks for. Where the rows had room it added about 5,000
# buffers and up to 6,700 tracks of overflow, so the repair is kept only if it
# gains slack without adding overflow.
begin_repair_trial
hold_port_tree $scan_enable
repair_design
repair_timing -setup

# Legalize, then route again what changed
global_route -start_incremental
detailed_placement
tee -variable route_log {global_route -end_incremental -verbose}
set overflow_after [route_overflow $route_log]
estimate_parasitics -global_routing
set slack_after [sta::worst_slack -max]
# A few tracks more are allowed. Run19's repair gained 94 ps for one track
# of incremental overflow, which new routes from scratch cleared.
if {$slack_after > $slack_before && $overflow_after <= $overflow_before + $repair_overflow_allowance} {
  end_repair_trial 1
  set repair_kept 1
  set channel [open $::env(OUT).route.rpt a]
  puts $channel $route_log
  close $channel
  utl::report "Repair on the global routes kept: overflow $overflow_before to $overflow_after"
} else {
  end_repair_trial 0
  set repair_kept 0
  utl::report "Repair on the global routes taken back: overflow $overflow_before to $overflow_after,\
    worst slack [format %.1f $slack_before] to [format %.1f $slack_after] ps"
}
check_placement -verbose
check_regions 1
estimate_parasitics -global_routing
