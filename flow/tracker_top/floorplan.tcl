# Top floorplan

set site [[lindex [[ord::get_db] getLibs] 0] findSite asap7sc7p5t]
set site_width [ord::dbu_to_microns [$site getWidth]]
set row_height [ord::dbu_to_microns [$site getHeight]]
set block [ord::get_db_block]
keep_port_buffers
set partitions [lmap name [lsort -dictionary [lmap inst [instances_of tracker_sc] {$inst getName}]] {$block findInst $name}]
set partition_master [[lindex $partitions 0] getMaster]
set partition_width [ord::dbu_to_microns [$partition_master getWidth]]
set partition_height [ord::dbu_to_microns [$partition_master getHeight]]
set west_strip [expr {$west_strip_sites * $site_width}]
set east_strip [expr {$east_strip_sites * $site_width}]
set spine [expr {$spine_sites * $site_width}]
set margin_x [expr {$core_margin_sites * $site_width}]
set margin_y [expr {$core_margin_rows * $row_height}]
set core_width [expr {$west_strip + $east_strip + 2 * $partition_width + $spine}]

# Partition rows
# The partition's pins lie on its own M4 tracks, which repeat every 48 nm
# from 12 nm above its lower edge as the top's do from the die's. Each
# partition therefore starts on a multiple of 48 nm. Placed on the row grid
# instead, 3,608 partition pins had no access point for the router. Rows of
# partitions stand two tracks or more apart (96 nm, 120 nm on the first
# outline), since at 24 nm their abstracts' M4 and M5 broke the spacing
# rule. The core takes two rows more.
set track_pitch 0.048
proc on_tracks {value} {
  return [expr {ceil($value / $::track_pitch - 1e-6) * $::track_pitch}]
}
set partition_base [on_tracks $margin_y]
set partition_pitch [expr {[on_tracks $partition_height] + 2 * $track_pitch}]
set stack [expr {$partition_base - $margin_y + ($partition_rows - 1) * $partition_pitch + $partition_height}]
set core_height [expr {ceil($stack / $row_height - 1e-6) * $row_height}]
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
  set x [expr {$margin_x + $west_strip + $column * ($partition_width + $spine)}]
  set y [expr {$partition_base + $row * $partition_pitch}]
  set orient [expr {$column == 0 ? "MY" : "R0"}]
  place_macro -macro_name [$partition getName] -location [list $x $y] -orientation $orient -exact
  $partition setPlacementStatus FIRM
  incr index
}

# Master-state SRAM in the spine, pins west toward the combiner
# It stands 10 sites from the east column, which leaves its pins a channel
# of 3.1 um where the centred SRAM left 1.8 um and the global routes
# overflowed beside it. Flush against the column it shut the router out of
# the partition pins behind it. It stands just north of the second row's
# partition clock pins.
# Centred on the die it covered that height, and the row's two gates then
# stood 15 um from their pins, which put those partitions 27 ps behind the
# other six.
set sram [lindex [instances_of fakeregfile_*] 0]
set sram_width [ord::dbu_to_microns [[$sram getMaster] getWidth]]
set sram_height [ord::dbu_to_microns [[$sram getMaster] getHeight]]
set spine_left [expr {$margin_x + $west_strip + $partition_width}]
set sram_x [expr {$spine_left + (floor(($spine - $sram_width) / $site_width) - $sram_east_gap_sites) * $site_width}]
set clock_pin [$partition_master findMTerm clk]
set clock_pin_y [ord::dbu_to_microns [[$clock_pin getBBox] yMax]]
set sram_low [expr {$partition_base + $partition_pitch + $clock_pin_y + $sram_halo + 2 * $row_height}]
set sram_y [expr {$margin_y + ceil(($sram_low - $margin_y) / $row_height) * $row_height}]

# Step up whole rows until its M4 pins lie on M4 tracks. Off them, the router
# left 311 violations at its pins (off-grid wires and minimum area on M4).
set m4_tracks [$block findTrackGrid [[ord::get_db_tech] findLayer M4]]
lassign [$m4_tracks getGridPatternY 0] track_origin track_count track_step
set pin_box [lindex [[lindex [[[$sram getMaster] findMTerm {wdata_in[0]}] getMPins] 0] getGeometry] 0]
set pin_offset [expr {([$pin_box yMin] + [$pin_box yMax]) / 2}]
for {set step 0} {$step < 8} {incr step} {
  set pin_y [expr {[ord::microns_to_dbu $sram_y] + $pin_offset - $track_origin}]
  if {$pin_y % $track_step == 0} break
  set sram_y [expr {$sram_y + $row_height}]
}
require {$step < 8} "no row puts the SRAM's pins on M4 tracks"
place_macro -macro_name [$sram getName] -location [list $sram_x $sram_y] -orientation R0 -exact
$sram setPlacementStatus FIRM

# Taps, with rows cut at the partitions and around the SRAM
tapcell -distance 25 -tapcell_master TAPCELL_ASAP7_75t_R -endcap_master TAPCELL_ASAP7_75t_R \
  -halo_width_x $sram_halo -halo_width_y $sram_halo

# The rows left in the SRAM's pin channel take hold and repair buffers, whose
# pins use the M3 tracks that the SRAM's pin routes need. In the base's first
# top (spare3) the channel's M3 ended one to three tracks over beside them,
# so a level may take those rows out, with their end caps and taps
# (SRAM_CHANNEL_EMPTY).
if {[info exists ::env(SRAM_CHANNEL_EMPTY)] && $::env(SRAM_CHANNEL_EMPTY)} {
  set sram_box [$sram getBBox]
  set channel_left [ord::microns_to_dbu $spine_left]
  set channel_right [$sram_box xMin]
  set channel_rows 0
  foreach row [$block getRows] {
    set box [$row getBBox]
    if {[$box xMin] >= $channel_left && [$box xMax] <= $channel_right} {
      odb::dbRow_destroy $row
      incr channel_rows
    }
  }
  foreach inst [$block getInsts] {
    set box [$inst getBBox]
    if {[string match PHY_EDGE_* [$inst getName]] || [string match TAP_* [$inst getName]]} {
      if {[$box xMin] >= $channel_left && [$box xMax] <= $channel_right} {
        odb::dbInst_destroy $inst
      }
    }
  }
  puts "SRAM pin channel: $channel_rows rows taken out"
}

# Pins
# dsp_clk enters the south edge below the middle of the spine, on an M5
# track and at one of M5's allowed widths.
set m5_tracks [$block findTrackGrid [[ord::get_db_tech] findLayer M5]]
lassign [$m5_tracks getGridPatternX 0] m5_origin m5_count m5_step
set m5_origin [ord::dbu_to_microns $m5_origin]
set m5_step [ord::dbu_to_microns $m5_step]
set spine_middle [expr {$spine_left + $spine / 2}]
set clock_x [expr {$m5_origin + round(($spine_middle - $m5_origin) / $m5_step) * $m5_step}]
place_pin -pin_name dsp_clk -layer M5 -location [list $clock_x 0.2] -pin_size {0.024 0.4}

# Samples
# Each sample bit enters at the height of its partition pin, so that its
# wire runs straight across with no vertical leg. West-column samples come in
# on M4, the partition's pin layer, and east-column samples on M6, which
# crosses the west partition and the spine.
set sample_bits 256
set index 0
foreach partition $partitions {
  set layer [expr {$index < $partition_rows ? "M4" : "M6"}]
  set pairs [list smp_valid "smp_valid\[$index\]"]
  for {set bit 0} {$bit < $sample_bits} {incr bit} {
    lappend pairs "smp_data\[$bit\]" "smp_data\[[expr {$sample_bits * $index + $bit}]\]"
  }
  foreach {pin port} $pairs {
    set box [[$partition findITerm $pin] getBBox]
    set y [ord::dbu_to_microns [expr {([$box yMin] + [$box yMax]) / 2}]]
    place_pin -pin_name $port -layer $layer -location [list 0 $y] -force_to_die_boundary
  }
  incr index
}

# Markers and commands face the row of their partition, where the
# subcarrier's logic meets the spine, and so do the east outputs.
proc bits {name first count} {
  set names {}
  for {set bit $first} {$bit < $first + $count} {incr bit} {
    lappend names "${name}\[$bit\]"
  }
  return $names
}
for {set s 0} {$s < 2 * $partition_rows} {incr s} {
  set row [expr {$s % $partition_rows}]
  set low [expr {$partition_base + $row * $partition_pitch}]
  set span "[format %.3f $low]-[format %.3f [expr {$low + $partition_height}]]"
  set west [concat [bits mrk_valid $s 1] [bits mrk_start $s 1] [bits mrk_leaf [expr {7 * $s}] 7] \
    [bits cmd_delay [expr {24 * $s}] 24] [bits cmd_freq [expr {24 * $s}] 24]]
  set_io_pin_constraint -region left:$span -pin_names [get_ports $west]
  set east [concat [bits crx_lock $s 1] [bits crx_freq [expr {19 * $s}] 19]]
  set_io_pin_constraint -region right:$span -pin_names [get_ports $east]
}
foreach {prefix side} $pin_sides {
  if {$prefix in {smp_ mrk_ cmd_ crx_}} continue
  set ports [get_ports -quiet ${prefix}*]
  set ports [lsearch -all -inline -not -exact [lmap port $ports {get_full_name $port}] dsp_clk]
  if {[llength $ports] == 0} continue
  set edge [dict get {west left east right north top south bottom} $side]
  set_io_pin_constraint -region ${edge}:* -pin_names $ports
}
place_pins -hor_layers {M4 M6} -ver_layers {M5 M7} -min_distance 0.128

# Placement regions
# The placer closes a region's boxes to every cell outside it, so only the
# registers are held, in narrow boxes, and their logic finds room beside
# them. Port registers stand in a band of the strip on the partition side of
# the row that their pins face. The combiner has no region: held in one box
# south of the SRAM it missed the clock by 900 ps and drew the error buses of
# all eight partitions into the crowded spine. Each rule is a register name,
# the values of its first index per subcarrier and the subcarriers, where 0
# takes every register of that name. The marker leaves are an array by
# subcarrier, one index each. Up to run39 they were counted as seven bits,
# which put six subcarriers' leaf registers in row 0's band, up to 170 um
# from their pins. The status row stages and the slot table have no
# boxes. Boxed, they routed 7 to 53 ps worse on each of four placements, with
# 5 to 13 times the overflow.
proc region {name box rules} {
  set block [ord::get_db_block]
  set region [odb::dbRegion_create $block $name]
  $region setRegionType INCLUSIVE
  lassign [lmap value $box {ord::microns_to_dbu $value}] x0 y0 x1 y1
  odb::dbBox_create $region $x0 $y0 $x1 $y1
  set group [odb::dbGroup_create $region $name]
  set count 0
  foreach inst [$block getInsts] {
    set inst_name [string map {\\ {}} [$inst getName]]
    if {![regexp {^(u_\w+\.\w+)(?:\[(\d+)\])?} $inst_name -> register bit]} continue
    foreach {pattern width subcarriers} $rules {
      if {[string match $pattern $register] && ($width == 0 || ($bit ne "" && ($bit / $width) in $subcarriers))} {
        $group addInst $inst
        incr count
        break
      }
    }
  }
  require {$count > 0} "region $name holds no register"
  utl::report "Region $name: $count registers"
}

# The tap step cuts the rows back by the halo from every block, the
# partitions included, so each band starts where the rows of its strip end.
set west_band_high [expr {$margin_x + $west_strip - $sram_halo}]
set west_band_low [expr {$west_band_high - $west_band_sites * $site_width}]
set east_band_low [expr {$margin_x + $core_width - $east_strip + $sram_halo}]
set east_band_high [expr {$east_band_low + $east_band_sites * $site_width}]
for {set row 0} {$row < $partition_rows} {incr row} {
  set pair [list $row [expr {$row + $partition_rows}]]
  set low [expr {$partition_base + $row * $partition_pitch}]
  set high [expr {$low + $partition_height}]
  region west$row [list $west_band_low $low $west_band_high $high] \
    [list u_ctx_manager.mark_valid 1 $pair u_ctx_manager.mark_start 1 $pair \
      u_ctx_manager.mark_leaf 1 $pair u_cmd_builder.cmd_* 24 $pair]
  region east$row [list $east_band_low $low $east_band_high $high] \
    [list u_cmd_builder.crx_lock 1 $pair u_cmd_builder.crx_freq 19 $pair]
}

# East-column sample drivers
# Each east-column sample bit gets one strong driver in the west strip, at the
# height of its pins, which crosses the west partition, the spine and the east
# partition on M6 unbuffered. Driver and wire are fixed and kept from repair,
# which would otherwise put a repeater into the full spine, rows away from the
# bit's height, and add a vertical leg to the wire.
set driver_master [[ord::get_db] findMaster BUFx12f_ASAP7_75t_R]
set driver_sites [expr {[$driver_master getWidth] / [$site getWidth] + 1}]
set strip_rows {}
foreach row [$block getRows] {
  set box [$row getBBox]
  if {[$box xMax] <= [ord::microns_to_dbu [expr {$margin_x + $west_strip}]]} {
    dict set strip_rows [$box yMin] $row
  }
}
set row_low [lsort -integer [dict keys $strip_rows]]
set slots [dict create]
set drivers 0
for {set index $partition_rows} {$index < 2 * $partition_rows} {incr index} {
  set partition [lindex $partitions $index]
  set pairs [list smp_valid "smp_valid\[$index\]"]
  for {set bit 0} {$bit < $sample_bits} {incr bit} {
    lappend pairs "smp_data\[$bit\]" "smp_data\[[expr {$sample_bits * $index + $bit}]\]"
  }
  foreach {pin port} $pairs {
    set iterm [$partition findITerm $pin]
    set box [$iterm getBBox]
    set y [expr {([$box yMin] + [$box yMax]) / 2}]
    set row_y [lindex $row_low 0]
    foreach low $row_low {
      if {$low <= $y} {
        set row_y $low
      }
    }
    set row [dict get $strip_rows $row_y]
    set slot [expr {[dict exists $slots $row_y] ? [dict get $slots $row_y] + 1 : 1}]
    dict set slots $row_y $slot
    set x [expr {[ord::microns_to_dbu $west_band_low] - $slot * $driver_sites * [$site getWidth]}]
    require {$x > [[$row getBBox] xMin] + 4 * [$site getWidth]} "no room for the driver of $port"
    set name "smp_drive_[string map {[ _ ] {}} $port]"
    set net [[$block findBTerm $port] getNet]
    set driven [odb::dbNet_create $block ${name}_out]
    set driver [odb::dbInst_create $block $driver_master $name]
    $iterm disconnect
    $iterm connect $driven
    [$driver findITerm A] connect $net
    [$driver findITerm Y] connect $driven
    $driver setOrient [$row getOrient]
    $driver setLocation $x $row_y
    $driver setPlacementStatus FIRM
    $driver setDoNotTouch 1
    $driven setDoNotTouch 1
    incr drivers
  }
}
utl::report "Sample drivers: $drivers"
