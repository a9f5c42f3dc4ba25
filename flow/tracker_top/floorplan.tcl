# Top floorplan

set site [[lindex [[ord::get_db] getLibs] 0] findSite asap7sc7p5t]
set site_width [ord::dbu_to_microns [$site getWidth]]
set row_height [ord::dbu_to_microns [$site getHeight]]
set block [ord::get_db_block]
set partitions [lmap name [lsort -dictionary [lmap inst [instances_of tracker_sc] {$inst getName}]] {$block findInst $name}]
set partition_master [[lindex $partitions 0] getMaster]
set partition_width [ord::dbu_to_microns [$partition_master getWidth]]
set partition_height [ord::dbu_to_microns [$partition_master getHeight]]
set strip [expr {$strip_sites * $site_width}]
set spine [expr {$spine_sites * $site_width}]
set margin_x [expr {$core_margin_sites * $site_width}]
set margin_y [expr {$core_margin_rows * $row_height}]
set core_width [expr {2 * $strip + 2 * $partition_width + $spine}]
set core_height [expr {$partition_rows * $partition_height}]
set die_width [expr {$core_width + 2 * $margin_x}]
set die_height [expr {$core_height + 2 * $margin_y}]
initialize_floorplan -site asap7sc7p5t \
  -die_area [list 0 0 $die_width $die_height] \
  -core_area [list $margin_x $margin_y [expr {$margin_x + $core_width}] [expr {$margin_y + $core_height}]]
source $platform/openRoad/make_tracks.tcl
set_routing_layers -signal $signal_layers

# Partitions
# u_sc0 to u_sc3 fill the west column from south to north, mirrored so that
# their control face meets the spine, and u_sc4 to u_sc7 the east column.
set index 0
foreach partition $partitions {
  set column [expr {$index / $partition_rows}]
  set row [expr {$index % $partition_rows}]
  set x [expr {$margin_x + $strip + $column * ($partition_width + $spine)}]
  set y [expr {$margin_y + $row * $partition_height}]
  set orient [expr {$column == 0 ? "MY" : "R0"}]
  place_macro -macro_name [$partition getName] -location [list $x $y] -orientation $orient -exact
  $partition setPlacementStatus FIRM
  incr index
}

# Master-state SRAM at the spine centre, pins west toward the combiner
set sram [lindex [instances_of fakeregfile_*] 0]
set sram_width [ord::dbu_to_microns [[$sram getMaster] getWidth]]
set sram_height [ord::dbu_to_microns [[$sram getMaster] getHeight]]
set spine_left [expr {$margin_x + $strip + $partition_width}]
set sram_x [expr {$spine_left + round(($spine - $sram_width) / 2 / $site_width) * $site_width}]
set sram_y [expr {$margin_y + round(($core_height - $sram_height) / 2 / $row_height) * $row_height}]
place_macro -macro_name [$sram getName] -location [list $sram_x $sram_y] -orientation R0 -exact
$sram setPlacementStatus FIRM

# Taps, with rows cut at the partitions and around the SRAM
tapcell -distance 25 -tapcell_master TAPCELL_ASAP7_75t_R -endcap_master TAPCELL_ASAP7_75t_R \
  -halo_width_x $sram_halo -halo_width_y $sram_halo

# Pins
# dsp_clk enters at the centre of the south edge, below the spine.
set clock_x [expr {round($die_width / 2 / 0.048) * 0.048}]
place_pin -pin_name dsp_clk -layer M5 -location [list $clock_x 0] -pin_size {0.048 0.4}
foreach {prefix side} $pin_sides {
  set ports [get_ports -quiet ${prefix}*]
  set ports [lsearch -all -inline -not -exact [lmap port $ports {get_full_name $port}] dsp_clk]
  if {[llength $ports] == 0} continue
  set edge [dict get {west left east right north top south bottom} $side]
  set_io_pin_constraint -region ${edge}:* -pin_names $ports
}
place_pins -hor_layers {M4 M6} -ver_layers {M5 M7} -min_distance 0.128
