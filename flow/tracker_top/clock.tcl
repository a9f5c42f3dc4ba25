# Top clock trees below the regional gates

# Trunk and gates are placed by script before this step; the trees hang on the gates' outputs.
set_wire_rc -clock -layer M5
clock_tree_synthesis -root_buf BUFx12_ASAP7_75t_R -buf_list {BUFx4_ASAP7_75t_R BUFx8_ASAP7_75t_R BUFx12_ASAP7_75t_R} \
  -sink_clustering_enable -max_skew 45
estimate_parasitics -placement
repair_clock_nets
detailed_placement
