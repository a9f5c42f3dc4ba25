# Top settings by stage

set design tracker_top
# The slot allocation and the master loop's M1 and M2 stages hold 600 to
# 700 ps of logic in one cycle and cross the spine, so repair may use SLVT
# cells too, within the share that the specification allows.
set flow_vts {RVT LVT SLVT}
set flow_macros {fakeregfile_128x64}
set flow_extra_lef [list $::env(PARTITION_LEF)]
set flow_extra_liberty [list $::env(PARTITION_LIB)]
set partition_masters {tracker_sc}
set scan_enable scan_en

# Floorplan
# Two columns of four abutting partitions of 79.22 by 72.36 um, a spine of
# 222 sites (11.99 um, the channel limit) between them and a strip of 202
# sites (10.91 um) on each long edge. The top's placed cells measured
# 4,744 um2 (1,483 um2 of them repair buffers) and its SRAM 281 um2, which
# at 52% need 9,663 um2 outside the partitions. The core is 4 x 72.36 =
# 289.44 um tall, so the spine and strips together must be 33.39 um wide and
# each strip at least 10.70 um. Two more sites than that bring the die to
# 1.5:1. The core is then 192.24 by 289.44 um with 9,784 um2 for the top. A
# margin of 10 sites and 2 rows keeps the grid's rails off the die edge,
# where they would become supply pins, and gives a die of 193.32 by
# 290.52 um.
set strip_sites 202
set spine_sites 222
set core_margin_sites 10
set core_margin_rows 2
set partition_rows 4


# Register bands. A row's 114 west port registers take a band of 40 sites
# (2.16 um, 27% full) and its 40 east ones another 40 sites (9% full), since
# the scan flop (1.35 um) is wider than 20 sites.
set west_band_sites 40
set east_band_sites 40
set sram_halo 1.08
set sram_east_gap_sites 10
set macro_orients {R0 MY}
set utilization_limit 0.52
set signal_layers M2-M7
set top_layer M7
set supply_pin_layer M7

# Wire estimates
# The top's timed nets are long (spine to strips, across partitions and up
# the spine) and can only route over the partitions on M6 and M7, so their
# resistance is estimated on those layers. The platform's average is 2.7
# times M6's and would buffer every crossing. Short nets in the spine differ
# little, since capacitance per micron is about the same on all layers.
set signal_wire_layers {M6 M7}

# Global routing
# Nets that span more than 30 um in y route on M5 to M7. Over the partitions
# only M7 runs north, and M5 still serves the spine and strips.
set long_net_layers M5-M7
set long_net_span 30
set repair_overflow_allowance 10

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

# Partition views by corner
# Once the partition is routed, each corner reads the partition's view of
# that corner, where the placed abstract served every corner before.
if {[info exists ::env(PARTITION_LIB_FAST)]} {
  set flow_extra_liberty {}
  rename read_corner_libraries read_cell_corner_libraries
  proc read_corner_libraries {corners} {
    read_cell_corner_libraries $corners
    foreach corner $corners {
      read_liberty -corner $corner $::env(PARTITION_LIB_[string toupper $corner])
    }
  }
}

# Clock tree and repair after it
# Twelve BUFx2 cells bring the hclk registers' test clock close to gclk_top's
# registers at SS (see the tree script).
set hclk_test_delay_cell BUFx2_ASAP7_75t_R
set hclk_test_delay_cells 12
set hclk_test_drive_cell BUFx12f_ASAP7_75t_L
set repair_corners {slow fast}
set setup_margin 10
set hold_margin 10
set macro_hold_margin 50
set eco_setup_margin 20

# Scan enable tree
# Its nets span the die and are kept from the repairs, which would string
# buffers onto a constant, but they need the electrical repair on the
# routes. This opens the nets to it. Its cells stay fixed in size: opened
# too, they were sized down to BUFx2, and sign-off of run32 found 82 SE
# pins over the slew limit.
proc release_scan_enable_tree {} {
  set block [ord::get_db_block]
  set nets [list [[$block findBTerm $::scan_enable] getNet]]
  while {[llength $nets] > 0} {
    set net [lindex $nets 0]
    set nets [lrange $nets 1 end]
    $net setDoNotTouch 0
    foreach iterm [$net getITerms] {
      set inst [$iterm getInst]
      if {[$iterm isInputSignal] && [regexp {^(BUF|INV)} [[$inst getMaster] getName]]} {
        $inst setDoNotTouch 1
        lappend nets [[$inst findITerm Y] getNet]
      }
    }
  }
}

# Routing
# Every clock net routes on M6 and M7, as the trunk's and trees' wires were
# estimated. Fill takes the fillers and decaps of every Vt in use.
set clock_layers M6-M7
set bottom_route_layer M2
set fill_cells [concat {*}[lmap vt {R L SL} {list DECAPx10_ASAP7_75t_$vt DECAPx6_ASAP7_75t_$vt DECAPx4_ASAP7_75t_$vt DECAPx2_ASAP7_75t_$vt DECAPx1_ASAP7_75t_$vt FILLER_ASAP7_75t_$vt FILLERxp5_ASAP7_75t_$vt}]]

# Final reports
set report_corners {slow typical fast}
