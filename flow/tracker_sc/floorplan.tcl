# Partition floorplan

set site [[lindex [[ord::get_db] getLibs] 0] findSite asap7sc7p5t]
set site_width [ord::dbu_to_microns [$site getWidth]]
set row_height [ord::dbu_to_microns [$site getHeight]]
set die_width [expr {$die_sites * $site_width}]
set die_height [expr {$die_rows * $row_height}]
set margin_x [expr {$core_margin_sites * $site_width}]
set margin_y [expr {$core_margin_rows * $row_height}]
initialize_floorplan -site asap7sc7p5t \
  -die_area [list 0 0 $die_width $die_height] \
  -core_area [list $margin_x $margin_y [expr {$die_width - $margin_x}] [expr {$die_height - $margin_y}]]
source $platform/openRoad/make_tracks.tcl
set_routing_layers -signal $signal_layers

# SRAM
# It stands against the north edge, left edge at 35% of the width, between
# the loops and context logic (west) and the detectors (east). Its pins, all
# on the left edge, face the loops and the control face.
set sram [lindex [instances_of fakeram7_*] 0]
set core [ord::get_db_core]
set core_top [ord::dbu_to_microns [$core yMax]]
set core_left [ord::dbu_to_microns [$core xMin]]
set sram_height [ord::dbu_to_microns [[$sram getMaster] getHeight]]
set sram_x [expr {$core_left + round(0.35 * $die_sites) * $site_width}]
# Step right off an M5 strap pair that the left edge would cut, or its M4 pins lose vias
set strap_phase [expr {fmod($sram_x - $core_left - 0.3, 5.4)}]
if {$strap_phase < 0.312} {
  set sram_x [expr {$sram_x + ceil((0.312 - $strap_phase) / $site_width) * $site_width}]
}
set sram_rows [expr {int(ceil($sram_height / $row_height))}]
set sram_y [expr {$core_top - $sram_rows * $row_height}]

# Step down whole rows until its M4 pins lie on M4 tracks, since the router
# finds no way into a block pin between tracks (DRT-0073)
set m4_tracks [[ord::get_db_block] findTrackGrid [[ord::get_db_tech] findLayer M4]]
lassign [$m4_tracks getGridPatternY 0] track_origin track_count track_step
set pin_box [lindex [[lindex [[[$sram getMaster] findMTerm {addr_in[0]}] getMPins] 0] getGeometry] 0]
set pin_offset [expr {([$pin_box yMin] + [$pin_box yMax]) / 2}]
for {set step 0} {$step < 8} {incr step} {
  set pin_y [expr {[ord::microns_to_dbu $sram_y] + $pin_offset - $track_origin}]
  if {$pin_y % $track_step == 0} break
  set sram_y [expr {$sram_y - $row_height}]
}
require {$step < 8} "no row puts the SRAM's pins on M4 tracks"
place_macro -macro_name [$sram getName] -location [list $sram_x $sram_y] -orientation R0 -exact
$sram setPlacementStatus FIRM

# Taps, and rows cut around the SRAM by its halo
tapcell -distance 25 -tapcell_master TAPCELL_ASAP7_75t_R -endcap_master TAPCELL_ASAP7_75t_R \
  -halo_width_x $sram_halo -halo_width_y $sram_halo

# Clock pin
# It sits on the control face 2.7 um below the north edge, on an M4 track,
# where the top's trunk plan puts the partition gates beside it.
lassign [$m4_tracks getGridPatternY 0] track_origin track_count track_step
set clock_y [ord::microns_to_dbu [expr {$die_height - $clock_pin_depth}]]
set clock_y [expr {$track_origin + round(double($clock_y - $track_origin) / $track_step) * $track_step}]
place_pin -pin_name clk -layer $pin_layer -location [list 0 [ord::dbu_to_microns $clock_y]] \
  -pin_size {0.084 0.024} -force_to_die_boundary

# Pins
foreach {prefix side} $pin_sides {
  if {$prefix eq "clk"} continue
  set ports [get_ports -quiet ${prefix}*]
  if {[llength $ports] == 0} continue
  set edge [dict get {west left east right} $side]
  set_io_pin_constraint -region ${edge}:* -pin_names $ports
}
place_pins -hor_layers $pin_layer -ver_layers M5 -min_distance 0.192
