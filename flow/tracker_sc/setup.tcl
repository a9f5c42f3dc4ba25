# Partition settings by stage

set design tracker_sc
set flow_vts {RVT LVT}
set flow_macros {fakeram7_128x64}
set flow_extra_lef {}
set flow_extra_liberty {}
set partition_masters {}
set scan_enable scan_en

# Floorplan
# 1,740 sites by 288 rows, 93.96 by 77.76 um. The plan sizes the partition
# from routed area: 24,000 cells at 0.14 um2 grown 16%, plus the 361 um2
# SRAM, is 4,260 um2, which at 58% needs 7,340 um2. Four copies stack to the
# top's 311 um core height, and two columns with the spine and strips give
# its 208 um width.
set die_sites 1740
set die_rows 288
set core_margin_sites 10
set core_margin_rows 2
set sram_halo 2.16
set macro_orients {R0}
set utilization_limit 0.58
set signal_layers M2-M5
set top_layer M5
set supply_pin_layer M5
set pin_layer M4

# Control face west, toward the spine, and samples east
set pin_sides {
  clk west rst_n west test_mode west scan_ west
  ctx_ west mst_ west err_ west dif_ west cfg_ west sts_ west
  smp_ east
}

# Placement
set place_options {-timing_driven -routability_driven}
set place_density 0.62
set dont_use {*x1p*_ASAP7* *xp*_ASAP7* DFFHQx4* SDF* ICG*}
set unconstrained_allowed {}
