# Spare groups of the top
# The top's own logic lies in the spine and the two strips. The spine takes
# ten groups and the west strip eight, evenly spaced from the south end to
# the north end around the SRAM, and the east strip, with only the carrier
# recovery registers, five. Two more stand beside the register file at the north
# end, one in each strip that holds its cells.
set core [$block getCoreArea]
set core_left [ord::dbu_to_microns [$core xMin]]
set core_bottom [ord::dbu_to_microns [$core yMin]]
set core_right [ord::dbu_to_microns [$core xMax]]
set core_top [ord::dbu_to_microns [$core yMax]]
set core_height [expr {$core_top - $core_bottom}]

# Strips and spine between the partition columns
set partition_boxes [lmap inst [instances_of tracker_sc] {$inst getBBox}]
set column_edges [lsort -integer -unique [concat {*}[lmap box $partition_boxes {list [$box xMin] [$box xMax]}]]]
require {[llength $column_edges] == 4} "the partitions do not stand in two columns"
lassign [lmap edge $column_edges {ord::dbu_to_microns $edge}] west_column_left west_column_right east_column_left east_column_right
set spine_area [list [expr {$west_column_right + $sram_halo}] $core_bottom [expr {$east_column_left - $sram_halo}] $core_top]

# The port register bands are placement regions on the partition side of
# each strip, so the groups stand between the band and the die edge.
set west_band_left $west_column_left
set east_band_right $east_column_right
foreach region [$block getRegions] {
  foreach box [$region getBoundaries] {
    if {[string match west* [$region getName]]} {
      set west_band_left [expr {min($west_band_left, [ord::dbu_to_microns [$box xMin]])}]
    } elseif {[string match east* [$region getName]]} {
      set east_band_right [expr {max($east_band_right, [ord::dbu_to_microns [$box xMax]])}]
    }
  }
}
set west_area [list $core_left $core_bottom $west_band_left $core_top]
set east_area [list $east_band_right $core_bottom $core_right $core_top]

# The master-state SRAM and the pin channel west of it are kept clear, with
# 5.4 um above and below, where the channel's routes come in. With two rows,
# the group south of the SRAM left M3 one track over at the channel's south
# end (run spare1).
set sram_box [[lindex [instances_of fakeregfile_*] 0] getBBox]
set channel_approach 5.4
set spare_keepouts [list [list [lindex $spine_area 0] [expr {[ord::dbu_to_microns [$sram_box yMin]] - $sram_halo - $channel_approach}] \
  [lindex $spine_area 2] [expr {[ord::dbu_to_microns [$sram_box yMax]] + $sram_halo + $channel_approach}]]]

# Strips at an even pitch
set spare_points {}
foreach {name count area} [list west 8 $west_area east 5 $east_area] {
  set x [expr {([lindex $area 0] + [lindex $area 2]) / 2}]
  for {set index 0} {$index < $count} {incr index} {
    set y [expr {$core_bottom + ($index + 0.5) * $core_height / $count}]
    lappend spare_points spare_$name$index $x $y $area
  }
}

# Spine at an even pitch along its length outside the SRAM's keep-out
lassign [lindex $spare_keepouts 0] - keepout_bottom - keepout_top
set free_south [expr {$keepout_bottom - $core_bottom}]
set free_length [expr {$free_south + $core_top - $keepout_top}]
set x [expr {([lindex $spine_area 0] + [lindex $spine_area 2]) / 2}]
for {set index 0} {$index < 10} {incr index} {
  set along [expr {($index + 0.5) * $free_length / 10}]
  if {$along < $free_south} {
    set y [expr {$core_bottom + $along}]
  } else {
    set y [expr {$keepout_top + $along - $free_south}]
  }
  lappend spare_points spare_spine$index $x $y $spine_area
}

# Register file
set index 0
foreach area [list $spine_area $east_area] {
  lassign [lmap value $area {ord::microns_to_dbu $value}] left bottom right top
  set sum_x 0
  set sum_y 0
  set count 0
  foreach inst [$block getInsts] {
    if {![string match u_ahb_regs.u_reg_file.* [$inst getName]]} continue
    lassign [$inst getLocation] x y
    if {$x >= $left && $x < $right} {
      incr sum_x $x
      incr sum_y $y
      incr count
    }
  }
  require {$count > 0} "no register file cell in the strip at [lindex $area 0] um"
  lappend spare_points spare_north$index [ord::dbu_to_microns [expr {$sum_x / $count}]] [ord::dbu_to_microns [expr {$sum_y / $count}]] $area
  incr index
}
