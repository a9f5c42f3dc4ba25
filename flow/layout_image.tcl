# Picture of a level from its DEF, drawn by OpenROAD without a window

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

# Cells and blocks only: the supply grid and the taps would hide the placement.
# Below about a pixel a row the cells are left out unless the detailed view
# is on, which draws each as a filled box.
set area {}
if {[info exists ::env(AREA)]} {
  set area [list -area $::env(AREA)]
}
save_image -resolution $::env(RESOLUTION) {*}$area \
  -display_option {Nets/Power false} -display_option {Nets/Ground false} \
  -display_option {Instances/Physical/* false} -display_option {Tracks/* false} \
  -display_option {{Misc/Detailed view} true} \
  $::env(OUT)
