# Top settings by stage

set design tracker_top
set flow_vts {RVT LVT}
set flow_macros {fakeregfile_128x64}
set flow_extra_lef [list $::env(PARTITION_LEF)]
set flow_extra_liberty [list $::env(PARTITION_LIB)]
set partition_masters {tracker_sc}
set scan_enable scan_en

# Floorplan
# Two columns of four abutting partitions, a spine of 222 sites (11.99 um)
# between them and a strip of 75 sites (4.05 um) on each long edge. With the
# 93.96 by 77.76 um partition the core is 208.01 by 311.04 um. A margin of
# 10 sites and 2 rows keeps the grid's rails off the die edge, where they
# would become supply pins, and gives a die of 209.09 by 312.12 um (1.49:1).
set strip_sites 75
set spine_sites 222
set core_margin_sites 10
set core_margin_rows 2
set partition_rows 4
set sram_halo 1.08
set macro_orients {R0 MY}
set utilization_limit 0.52
set signal_layers M2-M7
set top_layer M7
set supply_pin_layer M7

# Samples, markers and commands west, carrier recovery east, AHB north,
# clocks, resets and test south
set pin_sides {
  smp_ west mrk_ west cmd_ west
  crx_ east
  ahb_ north hclk north hclk_rst_n north
  dsp_clk south dsp_rst_n south scan_ south test_mode south
}

# Placement
set place_options {-timing_driven -routability_driven}
set place_density 0.7
set dont_use {*x1p*_ASAP7* *xp*_ASAP7* DFFHQx4* SDF* ICG*}

# The partitions tie scan_out low until their chains are stitched, so their
# abstract has no arc to it and the top's scan_out[31:0] stay untimed.
set unconstrained_allowed {scan_out*}
