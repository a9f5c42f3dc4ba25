# Top clock trunk and regional gates

# From the tree on, repairs leave crosstalk alone (see the hook).
skip_noise_repair

set block [ord::get_db_block]
set db [ord::get_db]
set row_height [[[lindex [$block getRows] 0] getSite] getHeight]
set site_width [[[lindex [$block getRows] 0] getSite] getWidth]
set die [$block getDieArea]
set centre_y [expr {([$die yMin] + [$die yMax]) / 2}]

# The trunk runs up the middle of the spine, which the strips' widths put
# east of the die's centre line.
set spine_west [$die xMin]
set spine_east [$die xMax]
foreach partition [instances_of tracker_sc] {
  set box [$partition getBBox]
  if {[$box xMin] + [$box xMax] < [$die xMin] + [$die xMax]} {
    set spine_west [expr {max($spine_west, [$box xMax])}]
  } else {
    set spine_east [expr {min($spine_east, [$box xMin])}]
  }
}
set centre_x [expr {($spine_west + $spine_east) / 2}]

# Cells of the trunk
# Each level of the H has one cell size, so that every gate sees the same
# cells. One buffer drives the 180 um from the pin to the centre. In RVT
# cells at SS a repeater halfway added 16 ps, and a buffer at each row tap
# another 31 ps. LVT cells are 30 ps faster than RVT over the whole trunk.
set trunk_cells {
  root BUFx16f_ASAP7_75t_L
  branch BUFx12f_ASAP7_75t_L
  pair BUFx12f_ASAP7_75t_L
}

# Free places
# Trunk cells and gates are fixed where they stand, so each goes to the
# nearest legal place that no fixed cell, macro halo or register box takes.
# Movable cells there are pushed aside by the detailed placement that follows.
set rows_at {}
foreach row [$block getRows] {
  set box [$row getBBox]
  dict lappend rows_at [$box yMin] [list [$box xMin] [$box xMax] [$row getOrient]]
}
set core_x [[$block getCoreArea] xMin]
set taken_at {}
proc take {x0 y0 x1 y1} {
  foreach row_y [dict keys $::rows_at] {
    if {$row_y < $y1 && $row_y + $::row_height > $y0} {
      dict lappend ::taken_at $row_y [list $x0 $x1]
    }
  }
}
foreach inst [$block getInsts] {
  if {[$inst getPlacementStatus] ni {FIRM LOCKED COVER}} continue
  set box [$inst getBBox]
  take [$box xMin] [$box yMin] [$box xMax] [$box yMax]
}
foreach region [$block getRegions] {
  foreach box [$region getBoundaries] {
    take [$box xMin] [$box yMin] [$box xMax] [$box yMax]
  }
}

proc free_spot {x y width} {
  set x [expr {$::core_x + round(double($x - $::core_x) / $::site_width) * $::site_width}]
  set rows [lsort -integer [dict keys $::rows_at]]
  set rows [lsort -command [list apply {{y a b} {expr {abs($a - $y) - abs($b - $y)}}} $y] $rows]
  set reach 400
  foreach row_y [lrange $rows 0 160] {
    set boxes [expr {[dict exists $::taken_at $row_y] ? [dict get $::taken_at $row_y] : {}}]
    for {set step 0} {$step <= $reach} {incr step} {
      foreach sign {1 -1} {
        set left [expr {$x + $sign * $step * $::site_width}]
        set right [expr {$left + $width}]
        set inside ""
        foreach segment [dict get $::rows_at $row_y] {
          lassign $segment low high orient
          if {$left >= $low && $right <= $high} {
            set inside $orient
          }
        }
        if {$inside eq ""} continue
        set clear 1
        foreach box $boxes {
          lassign $box x0 x1
          if {$left < $x1 && $right > $x0} {
            set clear 0
            break
          }
        }
        if {$clear} {
          return [list $left $row_y $inside]
        }
      }
    }
  }
  utl::error FLW 2 "no free place near [ord::dbu_to_microns $x] [ord::dbu_to_microns $y]"
}

# Places a cell with its lower left corner near x y, and fixes it
proc fix_near {inst x y} {
  set width [[$inst getMaster] getWidth]
  lassign [free_spot $x $y $width] left bottom orient
  $inst setOrient $orient
  $inst setLocation $left $bottom
  $inst setPlacementStatus FIRM
  take $left $bottom [expr {$left + $width}] [expr {$bottom + $::row_height}]
  return [list $left $bottom]
}

# The root mux's select inverter stands beside it. Left to the placer, it
# drove the select 0.46 ns slowly at SS from the middle of the spine.
proc fix_select_inverter {mux} {
  set select [[$mux findITerm A2] getNet]
  set inverter ""
  foreach iterm [$select getITerms] {
    if {[$iterm isOutputSignal]} {
      set inverter [$iterm getInst]
    }
  }
  require {$inverter ne "" && [string match INV* [[$inverter getMaster] getName]]} "[$mux getName] has no select inverter"
  set box [$mux getBBox]
  fix_near $inverter [$box xMax] [$box yMin]
}

set trunk_count 0
proc trunk_buffer {kind input x y} {
  set name clock_trunk_${kind}_$::trunk_count
  incr ::trunk_count
  set inst [odb::dbInst_create $::block [$::db findMaster [dict get $::trunk_cells $kind]] $name]
  [$inst findITerm A] connect $input
  set output [odb::dbNet_create $::block ${name}_out]
  $output setSigType CLOCK
  [$inst findITerm Y] connect $output
  fix_near $inst [expr {$x - [[$inst getMaster] getWidth] / 2}] [expr {$y - $::row_height / 2}]
  return $inst
}

proc output_net {inst} {
  return [[$inst findITerm Y] getNet]
}

proc height {inst} {
  return [expr {[[$inst getBBox] yMin] + $::row_height / 2}]
}

# Gates and the root mux
set gates {}
foreach inst [$block getInsts] {
  if {[string match ICG* [[$inst getMaster] getName]] && [regexp {^u_clock_trunk\.u_gate_(sc\d|top)\.} [$inst getName] -> region]} {
    dict set gates $region $inst
  }
}
require {[dict size $gates] == 9} "found [dict size $gates] of the nine regional gates"
set root_net [[[dict get $gates top] findITerm CLK] getNet]
set mux ""
foreach iterm [$root_net getITerms] {
  if {[$iterm isOutputSignal]} {
    set mux [$iterm getInst]
  }
}
require {$mux ne ""} "the gates' clock net [$root_net getName] has no driver"
foreach gate [dict values $gates] {
  require {[[$gate findITerm CLK] getNet] eq $root_net} "[$gate getName] is not on the root net"
  [$gate findITerm CLK] disconnect
}

# Each partition gate stands in the spine beside its partition's clock pin,
# or in the nearest free row where the SRAM covers that height. The gate of
# gclk_top goes to the free place nearest the spine's middle at half the
# die's height, which the SRAM
# also covers.
set taps {}
dict for {region gate} $gates {
  if {$region eq "top"} continue
  set partition [$block findInst u_$region]
  set pin [[$partition findITerm clk] getBBox]
  set pin_y [expr {([$pin yMin] + [$pin yMax]) / 2}]
  set width [[$gate getMaster] getWidth]
  if {[[$partition getBBox] xMax] <= $centre_x} {
    set x [[$partition getBBox] xMax]
  } else {
    set x [expr {[[$partition getBBox] xMin] - $width}]
  }
  fix_near $gate $x [expr {$pin_y - $row_height / 2}]
  dict lappend taps [[$partition getBBox] yMin] $gate
}
set top_gate [dict get $gates top]
fix_near $top_gate [expr {$centre_x - [[$top_gate getMaster] getWidth] / 2}] [expr {$centre_y - $row_height / 2}]

# Taps
# Each partition row is tapped at the height of its two gates. gclk_top's
# gate joins the tap whose gates stand nearest it, so it sees the same cells
# and wire as they do.
set tap_heights {}
foreach row_gates [dict values $taps] {
  set y [expr {([height [lindex $row_gates 0]] + [height [lindex $row_gates 1]]) / 2}]
  lappend tap_heights [list $y $row_gates]
}
set tap_heights [lsort -real -index 0 $tap_heights]
require {[llength $tap_heights] == 4} "the H expects four partition rows, found [llength $tap_heights]"
set nearest 0
for {set index 1} {$index < 4} {incr index} {
  if {abs([lindex $tap_heights $index 0] - [height $top_gate]) < abs([lindex $tap_heights $nearest 0] - [height $top_gate])} {
    set nearest $index
  }
}
lset tap_heights $nearest 1 [concat [lindex $tap_heights $nearest 1] [list $top_gate]]

# H levels
# Each node stands midway between the outermost taps below it. Every path
# from the centre to a tap then has the same length, even where a tap had
# to leave its row's pin height. The partition's clock pin sits near its
# north edge, so the centre of the H lies north of the die centre.
lassign [lmap tap $tap_heights {lindex $tap 0}] y0 y1 y2 y3
set pair_heights [list [expr {($y0 + $y1) / 2}] [expr {($y2 + $y3) / 2}]]
set trunk_centre [expr {($y0 + $y3) / 2}]

# Root mux and root buffer at the pin
set pin [[lindex [[$block findBTerm dsp_clk] getBPins] 0] getBBox]
set pin_x [expr {([$pin xMin] + [$pin xMax]) / 2}]
fix_near $mux [expr {$pin_x - [[$mux getMaster] getWidth] / 2}] [[$block getCoreArea] yMin]
fix_select_inverter $mux
set root [trunk_buffer root $root_net $pin_x [expr {[height $mux] + $row_height}]]

# Centre and pairs
# Two buffers at the centre, one a branch, each drive one branch of the H.
# Each pair buffer drives the gates of its two rows directly.
foreach pair {0 1} {
  set branch [trunk_buffer branch [output_net $root] $centre_x $trunk_centre]
  set node [trunk_buffer pair [output_net $branch] $centre_x [lindex $pair_heights $pair]]
  foreach tap [lrange $tap_heights [expr {2 * $pair}] [expr {2 * $pair + 1}]] {
    foreach gate [lindex $tap 1] {
      [$gate findITerm CLK] connect [output_net $node]
    }
  }
}

# Rules and protection
# Every clock net of the top routes on M6 and M7, and the trunk at double
# spacing. Double width (64 nm) is not among the widths that M6 and M7
# allow. Its cells, the gates and the nets between them are kept
# from the tree builder and from every repair, and so are the partition
# gates' outputs, which reach only a partition's clock pin.
set_routing_layers -clock M6-M7
create_ndr -name clock_trunk -spacing *2
set trunk_nets [list $root_net]
foreach inst [$block getInsts] {
  if {[string match clock_trunk_* [$inst getName]]} {
    lappend trunk_nets [output_net $inst]
    $inst setDoNotTouch 1
  }
}
foreach net $trunk_nets {
  assign_ndr -ndr clock_trunk -net [$net getName]
  $net setDoNotTouch 1
}
dict for {region gate} $gates {
  $gate setDoNotTouch 1
  if {$region ne "top"} {
    set net [[$gate findITerm GCLK] getNet]
    assign_ndr -ndr clock_trunk -net [$net getName]
    $net setDoNotTouch 1
  }
}
$mux setDoNotTouch 1
utl::report "Clock trunk: $trunk_count buffers, centre at [format %.2f [ord::dbu_to_microns $trunk_centre]] um"
