# Placement density and global-route congestion maps of a level, drawn by OpenROAD

source flow/common.tcl
source flow/$level/setup.tcl

read_lef $platform/lef/asap7_tech_1x_201209.lef
foreach vt $flow_vts {
  read_lef $platform/lef/asap7sc7p5t_28_[string range $vt 0 end-2]_1x_220121a.lef
}
foreach macro $flow_macros {
  read_lef $platform/lef/$macro.lef
}
foreach lef $flow_extra_lef {
  read_lef $lef
}
read_def $::env(IN).def

# No image is written (GUI-0078) until one has been tried and the view
# fitted, so a throwaway one comes first.
save_image -resolution $::env(RESOLUTION) $::env(OUT)_unused.png
file delete -force $::env(OUT)_unused.png
gui::fit

# Maps over the whole die, without cells, shapes or tracks
set die [[ord::get_db_block] getDieArea]
set area [lmap value [list [$die xMin] [$die yMin] [$die xMax] [$die yMax]] {ord::dbu_to_microns $value}]
set view [list -resolution $::env(RESOLUTION) -area $area \
  -display_option {Layers/* false} -display_option {Nets/* false} \
  -display_option {Instances/StdCells/* false} -display_option {Instances/Physical/* false} \
  -display_option {Tracks/* false}]

# Density in bins of eight rows, taps counted as cells
gui::set_heatmap Placement GridX 2.16
gui::set_heatmap Placement GridY 2.16
gui::set_heatmap Placement Taps 1
gui::set_heatmap Placement ShowLegend 1
gui::set_heatmap Placement rebuild
save_image {*}$view -display_option {{Heat Maps/Placement Density} true} $::env(OUT)_density.png

# Congestion from the router's gcell usage, one map a group of layers
# OpenROAD reads neither the router's database nor usage from a DEF, so the
# global route stage lists it. A block's obstructions count as used tracks,
# so at the top the layers below the partitions' top and those above are
# drawn apart.
set grid [[ord::get_db_block] getGCellGrid]
set tech [ord::get_db_tech]
gui::set_heatmap Routing ShowLegend 1
gui::set_heatmap Routing Alpha 255
foreach group $::env(LAYER_GROUPS) {
  lassign [lmap name [split $group -] {[$tech findLayer $name] getRoutingLevel}] low high
  $grid resetCongestionMap
  set usage [open $::env(IN).gcells]
  while {[gets $usage line] >= 0} {
    lassign $line name x y capacity used
    set layer [$tech findLayer $name]
    if {[$layer getRoutingLevel] >= $low && [$layer getRoutingLevel] <= $high} {
      $grid setCapacity $layer $x $y $capacity
      $grid setUsage $layer $x $y $used
    }
  }
  close $usage
  gui::set_heatmap Routing rebuild
  save_image {*}$view -display_option {{Heat Maps/Routing Congestion} true} $::env(OUT)_congestion_$group.png
}
