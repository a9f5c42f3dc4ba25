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
# Two columns of four partitions of 76.41 by 69.12 um, a spine of 222 sites
# (11.99 um, within the channel limit) between them and a strip on each long
# edge. Routed in run32, the top's cells and SRAM took 4,547 um2, which at
# 52% need 8,744 um2 outside the partitions. Four partition rows on the M4
# track grid make a core of 1,026 rows (277.02 um), so at 1.5:1 the die is
# about 185.4 um wide, and strips of 368 sites together give a core of
# 184.68 um with 8,909 um2 for the top (51.0%). With a margin of 10 sites
# and 2 rows the die is 185.76 by 278.10 um (1.497:1, 51,659 um2, under the
# 51,800 um2 outline goal). The west strip takes the samples, markers and
# commands, their port registers, the 1,028 drivers of the east column's
# samples and the slot table, and the east strip only the carrier recovery
# outputs. At 184 sites each, run45's west strip was 53% full and its
# east strip 36%, and the slot table's paths there routed 2.5 times their
# span, so the west strip takes 200 sites (10.80 um) and the east 168
# (9.07 um).
set west_strip_sites 200
set east_strip_sites 168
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

set unconstrained_allowed {}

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

# The SRAM's clock pins carry a hold uncertainty of 20 ps in place of 8
# during repair, for its typical-only view. Its 50 ps hold time already
# stands at every corner, and a memory's hold time only shrinks at FF. At
# 50 ps each of its inputs took five or six hold buffers, which crowded its
# 3 um pin channel in the spine, and run36's global routes overflowed there.
set macro_hold_margin 20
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
