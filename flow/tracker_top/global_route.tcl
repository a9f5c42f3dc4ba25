# Top repair on the global routes

# Nets in the full spine route longer than placement estimated, and its short
# nets run on M2 to M4 at two to three times the resistance of M6 and M7, so
# setup is repaired again on the routes.

# Slack before the repair
report_worst_slack -max
report_tns

hold_port_tree $scan_enable
repair_design
repair_timing -setup

# Legalize, then route again what changed
global_route -start_incremental
detailed_placement
tee -append -file $::env(OUT).route.rpt {global_route -end_incremental -verbose}
check_placement -verbose
check_regions 1
estimate_parasitics -global_routing
