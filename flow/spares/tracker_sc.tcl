# Spare groups of the partition
# Six groups on a grid of two columns and three rows over the core. The
# SRAM and its halo have no rows, so a point that falls there takes the
# nearest free spot outside them.
set core [$block getCoreArea]
set core_left [ord::dbu_to_microns [$core xMin]]
set core_bottom [ord::dbu_to_microns [$core yMin]]
set core_right [ord::dbu_to_microns [$core xMax]]
set core_top [ord::dbu_to_microns [$core yMax]]
set core_area [list $core_left $core_bottom $core_right $core_top]
set spare_points {}
set spare_keepouts {}
set index 0
for {set row 0} {$row < 3} {incr row} {
  for {set column 0} {$column < 2} {incr column} {
    set x [expr {$core_left + ($column + 0.5) * ($core_right - $core_left) / 2}]
    set y [expr {$core_bottom + ($row + 0.5) * ($core_top - $core_bottom) / 3}]
    lappend spare_points spare_grid$index $x $y $core_area
    incr index
  }
}
