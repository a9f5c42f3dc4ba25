# Partition ECO round on the routed database

estimate_parasitics -placement
repair_timing -hold
detailed_placement
check_placement
