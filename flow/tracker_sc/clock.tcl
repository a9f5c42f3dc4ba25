# Partition clock tree
# Skew is bounded at the 45 ps that the hierarchy's budget gives a partition,
# and the tree's wires are estimated on M5.

set_wire_rc -clock -layer M5
clock_tree_synthesis -root_buf BUFx12_ASAP7_75t_R -buf_list {BUFx4_ASAP7_75t_R BUFx8_ASAP7_75t_R BUFx12_ASAP7_75t_R} \
  -max_skew 45
