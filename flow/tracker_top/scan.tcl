# Top scan settings

# Chains 32 to 34 take the flops on gclk_top and chain 35 the hclk side of
# the AHB slave alone, so no chain passes from one clock tree to the other
# and none needs a lockup latch. The reset synchronizers' flops keep their
# asynchronous clear and stay off the chains.
set scan_groups {gclk_top {32 33 34} hclk {35}}
set scan_strips 4

# Each sync_cell's second stage follows its first on the chain.
set sync_first_stages {*.meta*}
set sync_next_stage {.meta .q}

set scan_port_buffer BUFx2_ASAP7_75t_R
set scan_output_gate AND2x2_ASAP7_75t_R
# The top's enable tree spans the die. With BUFx4 leaves of 32 loads and a
# BUFx12 root, 157 pins saw over 320 ps of slew at SS on the routed top.
set scan_enable_fanout 24
set scan_enable_cells {BUFx8_ASAP7_75t_R BUFx12f_ASAP7_75t_R BUFx24_ASAP7_75t_R}
