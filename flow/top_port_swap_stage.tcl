# Threshold swap of hold buffers on a speed grade's port paths, on the
# routed top, one corner a session
#
# The marker inputs' hold buffers fill the window between setup at SS and
# hold at FF (DR-24). Where a path into a register named by
# PORT_SWAP_REGISTERS (instance patterns, comma-separated) misses its setup
# target at SS, its hold buffers take their SLVT twin one at a time, the
# slowest first, until the target is met. An SLVT buffer has the same
# footprint and pins, so no wire changes. CORNER picks the session:
#
#   slow  swaps, and lists each swap in OUT.swaps
#   fast  reads that list from IN.swaps, and takes back the last swaps of an
#         endpoint while its hold is under the floor
#
# Targets in ps: PORT_SWAP_SETUP (slack at SS) and PORT_SWAP_HOLD (slack at
# FF), both after the constraints' uncertainty.

source flow/common.tcl
source flow/$level/setup.tcl

set corner $::env(CORNER)
require {$corner in {slow fast}} "unknown corner $corner"
read_corner_libraries [list $corner]
read_db $::env(IN).odb
set_wire_values
extract_parasitics -for_timing -ext_model_file $platform/rcx_patterns.rules
set ::clock_tree_built 1
read_constraints $::env(SDC)

set block [ord::get_db_block]
set db [ord::get_db]
set setup_target $::env(PORT_SWAP_SETUP)
set hold_floor $::env(PORT_SWAP_HOLD)

# Data pins of the named registers
set endpoints {}
foreach pattern [split $::env(PORT_SWAP_REGISTERS) ,] {
  foreach inst [$block getInsts] {
    if {[string match $pattern [$inst getName]] && [$inst findITerm D] ne "NULL"} {
      lappend endpoints [get_pins [$inst getName]/D]
    }
  }
}
require {[llength $endpoints] > 0} "no register matches $::env(PORT_SWAP_REGISTERS)"

proc endpoint_slack {pin delay} {
  set paths [find_timing_paths -path_delay $delay -to $pin]
  if {[llength $paths] == 0} {
    return 1e9
  }
  return [get_property [lindex $paths 0] slack]
}

# Twin of a buffer master at another threshold
proc twin {master vt} {
  require {[regexp {^(.+_ASAP7_75t_)(R|L|SL)$} $master -> stem]} "$master has no threshold suffix"
  set twin [$::db findMaster $stem$vt]
  require {$twin ne "NULL"} "no $vt twin of $master"
  return $twin
}

if {$corner eq "slow"} {
  set swaps [open $::env(OUT).swaps w]
  set count 0
  set touched 0
  foreach pin $endpoints {
    set slack [endpoint_slack $pin max]
    if {$slack >= $setup_target} {
      continue
    }
    incr touched
    set before $slack
    while {$slack < $setup_target} {
      # Hold buffers on the worst path, slowest first
      set path [lindex [find_timing_paths -path_delay max -to $pin] 0]
      set candidates {}
      set previous ""
      foreach point [get_property $path points] {
        set point_pin [get_property $point pin]
        set arrival [get_property $point arrival]
        set cell [get_cells -quiet -of_objects $point_pin]
        if {[llength $cell] == 1 && [get_property $point_pin direction] eq "output"} {
          set name [get_full_name $cell]
          set inst [$block findInst $name]
          if {[string match hold* $name] && ![string match *_SL [[$inst getMaster] getName]]} {
            lappend candidates [list [expr {$arrival - $previous}] $name]
          }
        }
        set previous $arrival
      }
      if {[llength $candidates] == 0} {
        break
      }
      set name [lindex [lsort -real -decreasing -index 0 $candidates] 0 1]
      set inst [$block findInst $name]
      set old [[$inst getMaster] getName]
      $inst swapMaster [twin $old SL]
      puts $swaps "[get_full_name $pin] $name $old [[$inst getMaster] getName]"
      incr count
      set slack [endpoint_slack $pin max]
    }
    utl::report "[get_full_name $pin]: setup [format %.1f $before] to [format %.1f $slack] ps at SS"
  }
  close $swaps
  utl::report "$count hold buffers on $touched paths take their SLVT twin"
} else {
  # Swaps of each endpoint, in the order made
  set made [dict create]
  set source [open $::env(IN).swaps]
  while {[gets $source line] >= 0} {
    lassign $line endpoint name old new
    dict lappend made $endpoint [list $name $old]
  }
  close $source
  set swaps [open $::env(OUT).swaps w]
  set undone 0
  dict for {endpoint list} $made {
    set pin [get_pins $endpoint]
    set slack [endpoint_slack $pin min]
    while {$slack < $hold_floor && [llength $list] > 0} {
      lassign [lindex $list end] name old
      set list [lrange $list 0 end-1]
      [$block findInst $name] swapMaster [$db findMaster $old]
      incr undone
      set slack [endpoint_slack $pin min]
    }
    utl::report "$endpoint: hold [format %.1f $slack] ps at FF with [llength $list] swaps"
    require {$slack >= $hold_floor} "$endpoint keeps [format %.1f $slack] ps of hold at FF"
    foreach swap $list {
      lassign $swap name old
      puts $swaps "$endpoint $name $old [[[$block findInst $name] getMaster] getName]"
    }
  }
  close $swaps
  utl::report "$undone swaps taken back for hold at FF"
}

check_placement -verbose
write_db $::env(OUT).odb
write_def $::env(OUT).def
write_verilog $::env(OUT).v
