# Picture of a level's spare groups on its routed layout, from its DEF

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

# Spare cells in the first highlight group
set count 0
foreach inst [[ord::get_db_block] getInsts] {
  if {[string match spare_* [$inst getName]]} {
    gui::highlight_inst [$inst getName] 0
    incr count
  }
}
require {$count > 0} "no spare cell in $::env(IN).def"
utl::report "Spare cells drawn: $count"

# No image is written (GUI-0078) until one has been tried and the view
# fitted, so a throwaway one comes first.
save_image -resolution $::env(RESOLUTION) $::env(OUT).unused.png
file delete -force $::env(OUT).unused.png
gui::fit

# The other cells are drawn faint, so the groups stand out.
set die [[ord::get_db_block] getDieArea]
set area [lmap value [list [$die xMin] [$die yMin] [$die xMax] [$die yMax]] {ord::dbu_to_microns $value}]
save_image -resolution $::env(RESOLUTION) -area $area \
  -display_option {Nets/* false} -display_option {Layers/* false} \
  -display_option {Instances/Physical/* false} -display_option {Tracks/* false} \
  -display_option {{Misc/Detailed view} true} \
  $::env(OUT)
