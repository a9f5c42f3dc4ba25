# Partition settings by stage

set design tracker_sc
# Threshold sets that the flow reads and repair may use: RVT and LVT in
# release 1.0; a speed grade names its own in FLOW_VTS.
set flow_vts [expr {[info exists ::env(FLOW_VTS)] ? $::env(FLOW_VTS) : {RVT LVT}}]
set flow_macros {fakeram7_128x64}
set flow_extra_lef {}
set flow_extra_liberty {}
set partition_masters {}
set scan_enable scan_en

# Floorplan
# 1,415 sites by 256 rows, 76.41 by 69.12 um (5,281 um2, under the 5,300 um2
# outline goal). Routed in run8, the partition's cells and SRAM took
# 2,947 um2, which at 58% need 5,081 um2 of core. The core inside the margin
# of 10 sites and 2 rows is 75.33 by 68.04 um, 5,125 um2, so 57.5% full.
# Its proportions set the top: four rows of partitions make a 1.5:1 die
# with the top at 51% (plan, "Outline from the routed areas").
set die_sites 1415
set die_rows 256
set core_margin_sites 10
set core_margin_rows 2
set sram_halo 2.16
set macro_orients {R0}
set utilization_limit 0.58
set signal_layers M2-M5
set top_layer M5
set supply_pin_layer M5
set pin_layer M4
set clock_pin_depth 2.7

# Wire estimates
# The partition's nets are short and route on M2 to M5 like those of the
# blocks that the platform's signal figure was fitted on, so that figure
# stands.
set signal_wire_layers {}

# Global routing
set long_net_layers {}
set long_net_span 0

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

# Scan
# Four chains, stitched by location in four strips a chain. The partition
# has no synchronizer, but the pattern keeps any that come in off chain ends.
set scan_chains 4
set scan_strips 4
set sync_first_stages {*.meta* *.stage*}
set scan_port_buffer BUFx2_ASAP7_75t_R
set scan_output_gate AND2x2_ASAP7_75t_R
set scan_enable_fanout 32
set scan_enable_cells {BUFx4_ASAP7_75t_R BUFx8_ASAP7_75t_R BUFx12_ASAP7_75t_R}

# Clock tree and repair after it
# Hold is repaired with 10 ps in hand, for the 4 to 6 ps by which hold reads
# worse inside the top than alone, and with 50 ps more at the SRAM, whose
# 50 ps hold time comes from a typical view alone.
set repair_corners {slow fast}
set setup_margin 10
set hold_margin 10
set macro_hold_margin 50
set macro_clock_buffer BUFx8_ASAP7_75t_R

# Routing
# Signals route on M2 to M5 and the tree on M4 and M5, and M1 carries only
# the pins and the router's ways into them. An M1 bridge that the router
# drew between two vias on one pin broke V0.M1.AUX.3 of the kit's deck.
# Fill takes the fillers and decaps of every Vt that the flow reads, since
# each Vt keeps its own implant.
set clock_layers M4-M5
set bottom_route_layer M2
set fill_cells [concat {*}[lmap vt [lmap flavor $flow_vts {string range $flavor 0 end-2}] {list DECAPx10_ASAP7_75t_$vt DECAPx6_ASAP7_75t_$vt DECAPx4_ASAP7_75t_$vt DECAPx2_ASAP7_75t_$vt DECAPx1_ASAP7_75t_$vt FILLER_ASAP7_75t_$vt FILLERxp5_ASAP7_75t_$vt}]]

# Final reports and views
set report_corners {slow typical fast}
