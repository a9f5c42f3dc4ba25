# Spare cell groups of one level, placed after scan stitching

source flow/common.tcl
source flow/$level/setup.tcl

read_libraries slow
read_db $::env(IN).odb
read_constraints $::env(SDC)
set_wire_values
set_routing_layers -signal $signal_layers
set_dont_use $dont_use

set block [ord::get_db_block]
set db [ord::get_db]
set site [[lindex [$block getRows] 0] getSite]
set site_width [$site getWidth]
set row_height [$site getHeight]

# Group contents
# Three rows of one group, south to north, with the tie cells in the middle
# row so that both tie nets stay short. Each role is the instance name's
# suffix. The flops and all single-input cells sit on the low tie, the
# two- and three-input NAND, NOR, AOI and OAI cells on the high one, so
# that each tie cell drives about half of the group's 30 inputs.
set group_rows {
  {sdfh_0 SDFHx1 xor2 XOR2x2 nand2_0 NAND2x1 nor2_0 NOR2x1}
  {tielo TIELOx1 tiehi TIEHIx1 inv_0 INVx2 inv_1 INVx2 aoi21 AOI21x1 oai21 OAI21x1 buf BUFx4f hold HB4xp67}
  {sdfh_1 SDFHx1 xnor2 XNOR2x2 nand2_1 NAND2x1 nor2_1 NOR2x1}
}
set high_roles {nand2_0 nand2_1 nor2_0 nor2_1 aoi21 oai21}
set group_width 0
foreach row $group_rows {
  set width 0
  foreach {role cell} $row {
    incr width [[$db findMaster ${cell}_ASAP7_75t_R] getWidth]
  }
  set group_width [expr {max($group_width, $width)}]
}

# Obstacles
# Fixed and firm cells, blocks with their halo, placement regions, which the
# placer closes to every cell outside them, and the level's own keep-out
# boxes. Rows are already cut around the blocks.
source flow/spares/$level.tcl
set obstacles {}
foreach inst [$block getInsts] {
  if {[$inst getPlacementStatus] in {FIXED FIRM LOCKED COVER}} {
    set box [$inst getBBox]
    lappend obstacles [list [$box xMin] [$box yMin] [$box xMax] [$box yMax]]
  }
}
foreach region [$block getRegions] {
  foreach box [$region getBoundaries] {
    lappend obstacles [list [$box xMin] [$box yMin] [$box xMax] [$box yMax]]
  }
}
foreach blockage [$block getBlockages] {
  set box [$blockage getBBox]
  lappend obstacles [list [$box xMin] [$box yMin] [$box xMax] [$box yMax]]
}
foreach box $spare_keepouts {
  lappend obstacles [lmap value $box {ord::microns_to_dbu $value}]
}

set rows [dict create]
foreach row [$block getRows] {
  set box [$row getBBox]
  dict lappend rows [$box yMin] [list [$box xMin] [$box xMax] [$row getOrient]]
}

proc row_span {y x0 x1} {
  if {![dict exists $::rows $y]} {
    return ""
  }
  foreach segment [dict get $::rows $y] {
    lassign $segment low high orient
    if {$x0 >= $low && $x1 <= $high} {
      return $orient
    }
  }
  return ""
}

proc clear_of_obstacles {x0 y0 x1 y1} {
  foreach box $::obstacles {
    lassign $box left bottom right top
    if {$x0 < $right && $x1 > $left && $y0 < $top && $y1 > $bottom} {
      return 0
    }
  }
  return 1
}

# Nearest legal spot of a group to its planned centre, inside its area
proc find_spot {x y area} {
  lassign [lmap value $area {ord::microns_to_dbu $value}] left bottom right top
  set centre_x [ord::microns_to_dbu $x]
  set centre_y [ord::microns_to_dbu $y]
  set height [expr {3 * $::row_height}]
  set candidates {}
  foreach row_y [dict keys $::rows] {
    if {$row_y < $bottom || $row_y + $height > $top} continue
    if {abs($row_y + $height / 2 - $centre_y) > [ord::microns_to_dbu 30]} continue
    foreach segment [dict get $::rows $row_y] {
      lassign $segment low high
      set low [expr {max($low, $left)}]
      set high [expr {min($high, $right)}]
      set origin [lindex [dict get $::rows $row_y] 0 0]
      set start [expr {$origin + int(ceil(double($low - $origin) / $::site_width)) * $::site_width}]
      for {set x0 $start} {$x0 + $::group_width <= $high} {incr x0 $::site_width} {
        set cost [expr {abs($x0 + $::group_width / 2 - $centre_x) + abs($row_y + $height / 2 - $centre_y)}]
        lappend candidates [list $cost $x0 $row_y]
      }
    }
  }
  foreach candidate [lsort -integer -index 0 $candidates] {
    lassign $candidate cost x0 y0
    set x1 [expr {$x0 + $::group_width}]
    set fits 1
    for {set index 0} {$index < 3} {incr index} {
      if {[row_span [expr {$y0 + $index * $::row_height}] $x0 $x1] eq ""} {
        set fits 0
        break
      }
    }
    if {$fits && [clear_of_obstacles $x0 $y0 $x1 [expr {$y0 + $height}]]} {
      return [list $x0 $y0]
    }
  }
  return ""
}

# Groups
# The gates and tie cells are kept from every repair from the start. The
# flops stay free until the trees are built, because the tree builder stops
# on a protected flop; the clock stage protects them after it.
set table [open $::env(OUT).spares w]
puts $table "group planned_x planned_y x y"
set placed 0
foreach {group x y area} $spare_points {
  set spot [find_spot $x $y $area]
  require {$spot ne ""} "no room for spare group $group near ($x, $y)"
  lassign $spot x0 y0
  set low_net [odb::dbNet_create $block ${group}_lo]
  set high_net [odb::dbNet_create $block ${group}_hi]
  foreach net [list $low_net $high_net] {
    $net setSigType SIGNAL
  }
  set row_y $y0
  foreach row $group_rows {
    set orient [row_span $row_y $x0 [expr {$x0 + $group_width}]]
    set cell_x $x0
    foreach {role cell} $row {
      set inst [odb::dbInst_create $block [$db findMaster ${cell}_ASAP7_75t_R] ${group}_$role]
      $inst setOrient $orient
      $inst setLocation $cell_x $row_y
      $inst setPlacementStatus FIRM
      incr cell_x [[$inst getMaster] getWidth]
      foreach iterm [$inst getITerms] {
        set mterm [$iterm getMTerm]
        if {[$mterm getSigType] in {POWER GROUND}} continue
        if {$role eq "tielo"} {
          $iterm connect $low_net
        } elseif {$role eq "tiehi"} {
          $iterm connect $high_net
        } elseif {[$iterm isInputSignal]} {
          $iterm connect [expr {$role in $high_roles ? $high_net : $low_net}]
        }
      }
      if {![string match sdfh_* $role]} {
        $inst setDoNotTouch 1
      }
      incr placed
    }
    incr row_y $row_height
  }
  $low_net setDoNotTouch 1
  $high_net setDoNotTouch 1
  puts $table [format "%s %.2f %.2f %.3f %.3f" $group $x $y [ord::dbu_to_microns $x0] [ord::dbu_to_microns $y0]]
  lappend obstacles [list $x0 $y0 [expr {$x0 + $group_width}] $row_y]
}
close $table
global_connect
utl::report "Spare groups: [expr {[llength $spare_points] / 4}], cells: $placed"

# The placed cells under the groups move aside
detailed_placement
optimize_mirroring
check_placement -verbose
check_regions 1
estimate_parasitics -placement

set summary $::env(OUT).summary.rpt
tee -file $summary {report_cell_usage}
tee -append -file $summary {report_design_area}
tee -append -file $summary {report_worst_slack -max}
tee -append -file $summary {report_tns}

write_db $::env(OUT).odb
write_def $::env(OUT).def
write_verilog $::env(OUT).v
