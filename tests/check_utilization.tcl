# Utilization of one level and the channels between its partitions, from its DEF

source flow/common.tcl
source flow/$level/setup.tcl

set def $::env(DEF)
if {![file exists $def]} {
  puts "check: utilization-$level FAIL missing $def"
  exit 1
}
read_libraries slow
read_def $def

set block [ord::get_db_block]
set core [$block getCoreArea]
set failures 0
set dbu [expr {double([$block getDbUnitsPerMicron])}]

proc verdict {name pass figure limit} {
  puts "check: $name [expr {$pass ? "pass" : "FAIL"}] $figure $limit"
  if {!$pass} {
    incr ::failures
  }
}

proc box_area {box} {
  return [expr {double([$box xMax] - [$box xMin]) * ([$box yMax] - [$box yMin])}]
}

# Cells and blocks
# Fill and decap cells (class CORE SPACER) count as empty room. Taps count
# as cells, as they did when the outlines were sized.
set room [box_area $core]
set cell_area 0.0
set partitions {}
set cells {}
foreach inst [$block getInsts] {
  set master [$inst getMaster]
  if {[$master getName] in $partition_masters} {
    set room [expr {$room - [box_area [$inst getBBox]]}]
    lappend partitions $inst
    continue
  }
  if {[$master getType] eq "CORE_SPACER"} continue
  set cell_area [expr {$cell_area + double([$master getWidth]) * [$master getHeight]}]
  lappend cells $inst
}
if {[llength $cells] == 0 || $room <= 0} {
  puts "check: utilization-$level FAIL no cells or no core read from $def"
  exit 1
}
if {[llength $partition_masters] > 0 && [llength $partitions] == 0} {
  puts "check: utilization-$level FAIL no instance of $partition_masters in $def"
  exit 1
}

# Level utilization
set utilization [expr {100.0 * $cell_area / $room}]
set limit [expr {100.0 * $utilization_limit}]
verdict utilization-$level [expr {$utilization <= $limit}] [format %.1f%% $utilization] [format %.0f%% $limit]
puts [format "note: %.0f um2 of cells and SRAM in %.0f um2 of core%s" [expr {$cell_area / $dbu / $dbu}] [expr {$room / $dbu / $dbu}] \
  [expr {[llength $partitions] > 0 ? " outside the partitions" : ""}]]

# Outline of the top
# The die must be 1.5 times as tall as it is wide, with its long edge west,
# within 1% for the row and site grids.
if {[llength $partition_masters] > 0} {
  set die [$block getDieArea]
  set width [expr {([$die xMax] - [$die xMin]) / $dbu}]
  set height [expr {([$die yMax] - [$die yMin]) / $dbu}]
  set aspect [expr {$height / $width}]
  verdict outline-aspect-$level [expr {abs($aspect / 1.5 - 1) <= 0.01}] [format %.3f:1 $aspect] 1.5:1
  puts [format "note: die %.2f by %.2f um, %.0f um2" $width $height [expr {$width * $height}]]
}

# Channels between partitions
# Every pair of partitions that face each other across a gap, with no third
# one between them, forms a channel. Abutted rows give a gap of zero.
set channel_limit 12.0
foreach first $partitions {
  set a [$first getBBox]
  foreach second $partitions {
    if {$first eq $second} continue
    set b [$second getBBox]
    set overlap_y [expr {min([$a yMax], [$b yMax]) - max([$a yMin], [$b yMin])}]
    set overlap_x [expr {min([$a xMax], [$b xMax]) - max([$a xMin], [$b xMin])}]
    if {$overlap_y > 0 && [$b xMin] > [$a xMin]} {
      set gap [expr {[$b xMin] - [$a xMax]}]
      set low [expr {max([$a yMin], [$b yMin])}]
      set high [expr {min([$a yMax], [$b yMax])}]
      set axis x
    } elseif {$overlap_x > 0 && [$b yMin] > [$a yMin]} {
      set gap [expr {[$b yMin] - [$a yMax]}]
      set low [expr {max([$a xMin], [$b xMin])}]
      set high [expr {min([$a xMax], [$b xMax])}]
      set axis y
    } else {
      continue
    }
    set between 0
    foreach third $partitions {
      if {$third eq $first || $third eq $second} continue
      set c [$third getBBox]
      if {$axis eq "x"} {
        set inside [expr {[$c xMin] >= [$a xMax] && [$c xMax] <= [$b xMin] && [$c yMax] > $low && [$c yMin] < $high}]
      } else {
        set inside [expr {[$c yMin] >= [$a yMax] && [$c yMax] <= [$b yMin] && [$c xMax] > $low && [$c xMin] < $high}]
      }
      if {$inside} {
        set between 1
      }
    }
    if {$between} continue
    set width [expr {$gap / $dbu}]
    verdict "channel-[$first getName]-[$second getName]" [expr {$width >= 0 && $width <= $channel_limit}] \
      [format %.3fum $width] [format %.0fum $channel_limit]
  }
}

# Strips and spine
# Columns of partitions split the core into vertical bands. The outer ones
# are the strips and the inner ones the channels. Their fill is reported,
# with no limit of their own.
if {[llength $partitions] > 0} {
  set edges [list [$core xMin]]
  foreach inst $partitions {
    set box [$inst getBBox]
    lappend edges [$box xMin] [$box xMax]
  }
  lappend edges [$core xMax]
  set edges [lsort -integer -unique $edges]
  set bands {}
  for {set i 0} {$i < [llength $edges] - 1} {incr i} {
    set left [lindex $edges $i]
    set right [lindex $edges [expr {$i + 1}]]
    set covered 0
    foreach inst $partitions {
      set box [$inst getBBox]
      if {[$box xMin] <= $left && [$box xMax] >= $right} {
        set covered 1
      }
    }
    if {!$covered && $right > $left} {
      lappend bands [list $left $right]
    }
  }
  set height [expr {[$core yMax] - [$core yMin]}]
  foreach band $bands {
    lassign $band left right
    set name [expr {$left == [$core xMin] ? "west strip" : ($right == [$core xMax] ? "east strip" : "channel")}]
    set area 0.0
    foreach inst $cells {
      set box [$inst getBBox]
      set centre [expr {([$box xMin] + [$box xMax]) / 2}]
      if {$centre >= $left && $centre < $right} {
        set master [$inst getMaster]
        set area [expr {$area + double([$master getWidth]) * [$master getHeight]}]
      }
    }
    puts [format "note: %s from x %.2f to %.2f um, %.2f um wide, %.1f%% full" $name [expr {$left / $dbu}] \
      [expr {$right / $dbu}] [expr {($right - $left) / $dbu}] [expr {100.0 * $area / ($height * double($right - $left))}]]
  }
}

exit [expr {$failures > 0}]
