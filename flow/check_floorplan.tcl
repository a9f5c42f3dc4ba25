# Floorplan and scan targets, held against a placed level

source flow/common.tcl
source flow/$level/setup.tcl

read_libraries slow
read_db $::env(IN).odb

set block [ord::get_db_block]
set tech [ord::get_db_tech]
set core [$block getCoreArea]
set die [$block getDieArea]
set failures 0

proc verdict {name pass detail} {
  puts "check: $name [expr {$pass ? "pass" : "FAIL"}] $detail"
  if {!$pass} {
    incr ::failures
  }
}

proc box_area {box} {
  return [expr {double([$box xMax] - [$box xMin]) * ([$box yMax] - [$box yMin])}]
}

proc layer_level {name} {
  return [[$::tech findLayer $name] getRoutingLevel]
}

# Utilization
# Partitions count neither as cells nor as room, so the top is measured on
# its own area outside their footprints.
set cell_area 0.0
set room [box_area $core]
set cells {}
set macros {}
foreach inst [$block getInsts] {
  set master [$inst getMaster]
  if {[$master getName] in $partition_masters} {
    set room [expr {$room - [box_area [$inst getBBox]]}]
    lappend macros $inst
    continue
  }
  set cell_area [expr {$cell_area + double([$master getWidth]) * [$master getHeight]}]
  if {[$inst isBlock]} {
    lappend macros $inst
  } else {
    lappend cells $inst
  }
}
set utilization [expr {$cell_area / $room}]
verdict utilization [expr {$utilization <= $utilization_limit}] \
  [format "%.1f%% of %.0f um2, limit %.0f%%" [expr {100 * $utilization}] [expr {$room / 1e6}] [expr {100 * $utilization_limit}]]

# Keep-outs around blocks
set halo_dbu [ord::microns_to_dbu $sram_halo]
foreach macro $macros {
  set box [$macro getBBox]
  set halo [expr {[[$macro getMaster] getName] in $partition_masters ? 0 : $halo_dbu}]
  set x0 [expr {[$box xMin] - $halo}]
  set y0 [expr {[$box yMin] - $halo}]
  set x1 [expr {[$box xMax] + $halo}]
  set y1 [expr {[$box yMax] + $halo}]
  set intruders 0
  foreach inst $cells {
    set cell [$inst getBBox]
    if {[$cell xMax] > $x0 && [$cell xMin] < $x1 && [$cell yMax] > $y0 && [$cell yMin] < $y1} {
      incr intruders
    }
  }
  verdict "keep-out [$macro getName]" [expr {$intruders == 0}] "$intruders cells within [ord::dbu_to_microns $halo] um"
}

# Block orientation
# Pins of a fakeram lie on its left edge, so R0 faces them west. Partitions
# west of the die centre are mirrored to face the spine.
set die_centre [expr {([$die xMin] + [$die xMax]) / 2}]
foreach macro $macros {
  set orient [$macro getOrient]
  if {[[$macro getMaster] getName] in $partition_masters} {
    set box [$macro getBBox]
    set expected [expr {([$box xMin] + [$box xMax]) / 2 < $die_centre ? "MY" : "R0"}]
    set pass [expr {$orient eq $expected}]
  } else {
    set pass [expr {$orient in $macro_orients}]
  }
  verdict "orientation [$macro getName]" $pass $orient
}
verdict "blocks legal" [expr {[catch {check_macros [concat $macro_orients MY]} message] == 0}] $message

# Pin sides
set misplaced {}
foreach bterm [$block getBTerms] {
  set name [$bterm getName]
  if {[$bterm getSigType] in {POWER GROUND}} continue
  set expected ""
  set matched 0
  foreach {prefix side} $pin_sides {
    if {[string match ${prefix}* $name] && [string length $prefix] > $matched} {
      set expected $side
      set matched [string length $prefix]
    }
  }
  set box [$bterm getBBox]
  set side none
  if {[$box xMin] <= [$die xMin]} {
    set side west
  } elseif {[$box xMax] >= [$die xMax]} {
    set side east
  } elseif {[$box yMin] <= [$die yMin]} {
    set side south
  } elseif {[$box yMax] >= [$die yMax]} {
    set side north
  }
  if {$side ne $expected} {
    lappend misplaced "$name:$side"
  }
}
verdict "pin sides" [expr {[llength $misplaced] == 0}] "[llength $misplaced] misplaced [lrange $misplaced 0 9]"

# Routing layers
set top_level [layer_level $top_layer]
set signal_top [lindex [split $signal_layers -] 1]
verdict "signal layer setting" [expr {$signal_top eq $top_layer}] $signal_layers
set high {}
foreach bterm [$block getBTerms] {
  foreach pin [$bterm getBPins] {
    foreach shape [$pin getBoxes] {
      set layer [$shape getTechLayer]
      if {[$layer getRoutingLevel] > $top_level} {
        lappend high "[$bterm getName]:[$layer getName]"
      }
    }
  }
}
foreach net [$block getNets] {
  foreach swire [$net getSWires] {
    foreach shape [$swire getWires] {
      set layer [$shape getTechLayer]
      if {$layer ne "NULL" && [$layer getRoutingLevel] > $top_level} {
        lappend high "[$net getName]:[$layer getName]"
      }
    }
  }
}
verdict "layers up to $top_layer" [expr {[llength $high] == 0}] "[llength $high] shapes above [lrange [lsort -unique $high] 0 5]"
set supply_layers {}
foreach name {VDD VSS} {
  foreach pin [[$block findBTerm $name] getBPins] {
    foreach shape [$pin getBoxes] {
      lappend supply_layers [[$shape getTechLayer] getName]
    }
  }
}
set supply_layers [lsort -unique $supply_layers]
verdict "supply pins on $supply_pin_layer" [expr {$supply_layers eq $supply_pin_layer}] $supply_layers

# Scan flops and their enable
# SE must reach scan_en through buffers and an even number of inverters.
proc source_port {net} {
  set inversions 0
  for {set depth 0} {$depth < 32 && $net ne "NULL"} {incr depth} {
    if {[llength [$net getBTerms]] > 0} {
      return [expr {$inversions % 2 ? "" : [[lindex [$net getBTerms] 0] getName]}]
    }
    set driver ""
    foreach iterm [$net getITerms] {
      if {[$iterm isOutputSignal]} {
        set driver [$iterm getInst]
      }
    }
    if {$driver eq ""} {
      return ""
    }
    set master [[$driver getMaster] getName]
    if {[string match INV* $master]} {
      incr inversions
    } elseif {![string match BUF* $master]} {
      return ""
    }
    set net [[$driver findITerm A] getNet]
  }
  return ""
}
set plain 0
set scan 0
set loose 0
set gates 0
set loose_gates 0
foreach inst $cells {
  set master [[$inst getMaster] getName]
  if {[regexp {^(DFFHQ|DFFLQ)} $master]} {
    incr plain
  } elseif {[string match SDF* $master]} {
    incr scan
    if {[source_port [[$inst findITerm SE] getNet]] ne $scan_enable || [[$inst findITerm SI] getNet] eq "NULL"} {
      incr loose
    }
  } elseif {[string match ICG* $master]} {
    incr gates
    if {[source_port [[$inst findITerm SE] getNet]] ne $scan_enable} {
      incr loose_gates
    }
  }
}
verdict "scan flops" [expr {$plain == 0 && $scan > 0}] "$scan scan flops, $plain plain"
verdict "scan enable" [expr {$loose == 0}] "$loose scan flops without $scan_enable on SE or with SI open"
verdict "clock gate test enable" [expr {$loose_gates == 0}] "$loose_gates of $gates clock gates without $scan_enable on SE"

if {$failures > 0} {
  utl::error FLW 2 "$failures floorplan checks failed on $design"
}
