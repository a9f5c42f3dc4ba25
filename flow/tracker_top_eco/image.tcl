# Picture of the lock ECO's new cells on the routed top, from its DEF

source flow/common.tcl
source flow/$level/setup.tcl
source flow/tracker_top_eco/procs.tcl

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

# New cells in the first highlight group, fill left out
set start_cells [read_start_cells $::env(START)]
set count 0
foreach inst [[ord::get_db_block] getInsts] {
  if {[dict exists $start_cells [$inst getName]] || [[$inst getMaster] getName] in $fill_cells} continue
  gui::highlight_inst [$inst getName] 0
  incr count
}
utl::report "Cells drawn as new: $count"

# No image is written (GUI-0078) until one has been tried and the view
# fitted, so a throwaway one comes first.
save_image -resolution $::env(RESOLUTION) $::env(OUT).unused.png
file delete -force $::env(OUT).unused.png
gui::fit

# The release's cells are drawn faint, so the new ones stand out.
set die [[ord::get_db_block] getDieArea]
set area [lmap value [list [$die xMin] [$die yMin] [$die xMax] [$die yMax]] {ord::dbu_to_microns $value}]
save_image -resolution $::env(RESOLUTION) -area $area \
  -display_option {Nets/* false} -display_option {Layers/* false} \
  -display_option {Instances/Physical/* false} -display_option {Tracks/* false} \
  -display_option {{Misc/Detailed view} true} \
  $::env(OUT)
