# Shared procs of the layout scripts

set platform $::env(PLATFORM_DIR)
source tools/layout_hooks.tcl
set level $::env(LEVEL)

proc liberty_files {corner} {
  set tag [dict get {slow SS fast FF typical TT} $corner]
  set files {}
  foreach vt $::flow_vts {
    foreach group {AO INVBUF OA SIMPLE SEQ} {
      set found [lsort [glob $::platform/lib/NLDM/asap7sc7p5t_${group}_${vt}_${tag}_nldm_*.lib*]]
      lappend files [lindex $found 0]
    }
  }
  foreach macro $::flow_macros {
    lappend files $::platform/lib/NLDM/$macro.lib
  }
  return [concat $files $::flow_extra_liberty]
}

proc read_libraries {corner} {
  read_lef $::platform/lef/asap7_tech_1x_201209.lef
  foreach vt $::flow_vts {
    read_lef $::platform/lef/asap7sc7p5t_28_[string range $vt 0 end-2]_1x_220121a.lef
  }
  foreach macro $::flow_macros {
    read_lef $::platform/lef/$macro.lef
  }
  foreach lef $::flow_extra_lef {
    read_lef $lef
  }
  foreach lib [liberty_files $corner] {
    read_liberty $lib
  }
}

# Several corners in one session, for the repairs after the tree
proc read_corner_libraries {corners} {
  define_corners {*}$corners
  read_lef $::platform/lef/asap7_tech_1x_201209.lef
  foreach vt $::flow_vts {
    read_lef $::platform/lef/asap7sc7p5t_28_[string range $vt 0 end-2]_1x_220121a.lef
  }
  foreach macro $::flow_macros {
    read_lef $::platform/lef/$macro.lef
  }
  foreach lef $::flow_extra_lef {
    read_lef $lef
  }
  foreach corner $corners {
    foreach lib [liberty_files $corner] {
      read_liberty -corner $corner $lib
    }
  }
}

proc set_wire_values {} {
  source $::platform/setRC.tcl
  if {[llength $::signal_wire_layers] > 0} {
    set_wire_rc -signal -layers $::signal_wire_layers
  }
  set_wire_rc -clock -layer M5
}

# Instances whose master is a block, found by master name
proc instances_of {pattern} {
  set found {}
  foreach inst [[ord::get_db_block] getInsts] {
    if {[string match $pattern [[$inst getMaster] getName]]} {
      lappend found $inst
    }
  }
  return $found
}

# Swap each DFFHQN for the SDFH of the same drive. Both hold QN, so the data
# path keeps its polarity. SE takes scan_en, and SI takes the flop's own QN
# until the chains are stitched, which loads QN as a chain will. The new
# instance joins the old one's group, or it would leave its region.
proc swap_scan_flops {scan_enable} {
  set block [ord::get_db_block]
  set db [ord::get_db]
  set enable_net [[$block findBTerm $scan_enable] getNet]
  set count 0
  foreach inst [$block getInsts] {
    set master [$inst getMaster]
    if {![regexp {^DFFHQNx(\d)_ASAP7_75t_(\w+)$} [$master getName] -> drive vt]} {
      continue
    }
    set scan_master [$db findMaster SDFHx${drive}_ASAP7_75t_$vt]
    set name [$inst getName]
    set group [$inst getGroup]
    set nets {}
    foreach pin {D CLK QN} {
      dict set nets $pin [[$inst findITerm $pin] getNet]
    }
    odb::dbInst_destroy $inst
    set scan_inst [odb::dbInst_create $block $scan_master $name]
    if {$group ne "NULL"} {
      $group addInst $scan_inst
    }
    foreach pin {D CLK QN} {
      [$scan_inst findITerm $pin] connect [dict get $nets $pin]
    }
    [$scan_inst findITerm SE] connect $enable_net
    [$scan_inst findITerm SI] connect [dict get $nets QN]
    incr count
  }
  utl::report "Scan flops swapped: $count"
  return $count
}

# Every region holds cells, and once legalized they stand inside its boxes
proc check_regions {legal} {
  foreach region [[ord::get_db_block] getRegions] {
    set boxes [$region getBoundaries]
    set count 0
    set outside 0
    foreach group [$region getGroups] {
      foreach inst [$group getInsts] {
        incr count
        if {!$legal} continue
        set cell [$inst getBBox]
        set inside 0
        foreach box $boxes {
          if {[$cell xMin] >= [$box xMin] && [$cell xMax] <= [$box xMax] && [$cell yMin] >= [$box yMin] && [$cell yMax] <= [$box yMax]} {
            set inside 1
          }
        }
        if {!$inside} {
          incr outside
        }
      }
    }
    require {$count > 0} "region [$region getName] holds no cell"
    require {$outside == 0} "$outside cells of region [$region getName] stand outside it"
    utl::report "Region [$region getName]: $count cells"
  }
}

# Marks the buffer tree of a port's net as not to be touched. Setup repair
# otherwise strings buffers onto the constant scan enable, whose tree the
# electrical repair has already built.
proc hold_port_tree {port} {
  set nets [list [[[ord::get_db_block] findBTerm $port] getNet]]
  set count 0
  while {[llength $nets] > 0} {
    set net [lindex $nets 0]
    set nets [lrange $nets 1 end]
    $net setDoNotTouch 1
    incr count
    foreach iterm [$net getITerms] {
      set inst [$iterm getInst]
      if {[$iterm isInputSignal] && [regexp {^(BUF|INV)} [[$inst getMaster] getName]]} {
        foreach output [$inst getITerms] {
          if {[$output isOutputSignal] && [$output getNet] ne "NULL"} {
            lappend nets [$output getNet]
          }
        }
      }
    }
  }
  utl::report "Held $count nets of the $port tree"
}

# Registers whose hold a speed grade repairs to a lower target: the clock
# pins named by HOLD_LOW_REGISTERS (instance patterns, comma-separated) carry the hold
# uncertainty HOLD_LOW_UNCERTAINTY (ps) while hold is repaired, and the
# clock's own 8 ps after it. Without them, as in release 1.0, nothing changes.
proc set_repair_hold_uncertainty {during} {
  if {![info exists ::env(HOLD_LOW_REGISTERS)] || $::env(HOLD_LOW_REGISTERS) eq ""} {
    return
  }
  set pins {}
  foreach pattern [split $::env(HOLD_LOW_REGISTERS) ,] {
    foreach inst [[ord::get_db_block] getInsts] {
      if {[string match $pattern [$inst getName]] && [$inst findITerm CLK] ne "NULL"} {
        lappend pins [get_pins [$inst getName]/CLK]
      }
    }
  }
  require {[llength $pins] > 0} "no register matches $::env(HOLD_LOW_REGISTERS)"
  set_clock_uncertainty -hold [expr {$during ? $::env(HOLD_LOW_UNCERTAINTY) : 8}] $pins
  if {$during} {
    utl::report "Hold of [llength $pins] registers repaired with $::env(HOLD_LOW_UNCERTAINTY) ps of uncertainty"
  }
}

# Clock pins of the level's SRAMs
proc sram_clock_pins {} {
  set pins {}
  foreach inst [instances_of fake*] {
    foreach iterm [$inst getITerms] {
      if {[[$iterm getMTerm] getName] in {clk wclk rclk}} {
        lappend pins [get_pins [$inst getName]/[[$iterm getMTerm] getName]]
      }
    }
  }
  return $pins
}

# Nets whose pins lie far apart in y are held to the upper layers, as the
# wire estimate of placement assumes. Left free, they take M3 in the top's
# spine, where the short nets of its own cells need the tracks.
proc hold_long_nets {layers span_um} {
  set span [ord::microns_to_dbu $span_um]
  set long {}
  foreach net [[ord::get_db_block] getNets] {
    if {[$net getSigType] ne "SIGNAL"} continue
    set ys {}
    foreach term [concat [$net getITerms] [$net getBTerms]] {
      set box [$term getBBox]
      lappend ys [$box yMin] [$box yMax]
    }
    if {[llength $ys] > 0 && [tcl::mathfunc::max {*}$ys] - [tcl::mathfunc::min {*}$ys] > $span} {
      lappend long [sta::find_net [$net getName]]
    }
  }
  hold_nets_to_layers $layers $long
  utl::report "Long nets held to $layers: [llength $long]"
}

# A check that fails the stage
proc require {condition message} {
  if {![uplevel 1 [list expr $condition]]} {
    utl::error FLW 1 $message
  }
}

# Constraints that name nothing stop the run
proc read_constraints {sdc} {
  tee -variable log [list read_sdc $sdc]
  set misses [regexp -all -line {not found|matches nothing|no match} $log]
  require {$misses == 0} "$misses constraint objects in $sdc match nothing"
}

# Unconstrained endpoints and unclocked registers stop the run, but for
# endpoints named by the level's settings with their reason
proc check_endpoints {{allowed {}}} {
  tee -variable log {check_setup -verbose -unconstrained_endpoints -no_clock}
  set misses {}
  set counted 0
  foreach line [split $log \n] {
    if {[regexp {There (are|is) \d+} $line]} {
      set counted 1
    } elseif {$counted && [regexp {^\s+(\S+)$} $line -> name]} {
      set matched 0
      foreach pattern $allowed {
        if {[string match $pattern $name]} {
          set matched 1
        }
      }
      if {!$matched} {
        lappend misses $name
      }
    }
  }
  set headers [regexp -all -line {unconstrained|unclocked|no clock} $log]
  require {[llength $misses] == 0 && ($headers == 0 || [llength $allowed] > 0)} \
    "unconstrained endpoints or unclocked registers:\n$log"
}

# Every block is fixed, inside the core, on the site grid, turned as allowed and clear of the others
proc check_macros {orients} {
  set block [ord::get_db_block]
  set core [$block getCoreArea]
  set site_width [[[lindex [$block getRows] 0] getSite] getWidth]
  set macros [lmap inst [$block getInsts] {
    if {![$inst isBlock]} continue
    set inst
  }]
  foreach inst $macros {
    set name [$inst getName]
    set box [$inst getBBox]
    require {[$inst getPlacementStatus] in {FIRM FIXED LOCKED COVER}} "$name is not fixed"
    require {[$box xMin] >= [$core xMin] && [$box yMin] >= [$core yMin] && [$box xMax] <= [$core xMax] && [$box yMax] <= [$core yMax]} "$name lies outside the core"
    require {([$box xMin] - [$core xMin]) % $site_width == 0} "$name is off the site grid"
    require {[$inst getOrient] in $orients} "$name is turned [$inst getOrient]"
    foreach other $macros {
      if {$other eq $inst} continue
      set other_box [$other getBBox]
      set width [expr {min([$box xMax], [$other_box xMax]) - max([$box xMin], [$other_box xMin])}]
      set height [expr {min([$box yMax], [$other_box yMax]) - max([$box yMin], [$other_box yMin])}]
      require {$width <= 0 || $height <= 0} "$name overlaps [$other getName]"
    }
  }
  return [llength $macros]
}

proc check_supplies {} {
  set block [ord::get_db_block]
  foreach inst [$block getInsts] {
    foreach iterm [$inst getITerms] {
      if {[[$iterm getMTerm] getSigType] in {POWER GROUND}} {
        require {[$iterm getNet] ne "NULL"} "[$inst getName]/[[$iterm getMTerm] getName] is unconnected"
      }
    }
  }
}

# Constraints for a partition's timing views
# The views leave out the port drivers, which write_timing_model would add
# to every arc. They leave scan_en free too, so that they carry the arcs
# into the chain heads and out of scan_out, and the top can time its chains
# in both modes. The top holds scan_en by its own case analysis.
proc write_view_constraints {sdc out} {
  set source [open $sdc]
  set lines [split [read $source] \n]
  close $source
  set lines [lsearch -all -inline -not -regexp $lines {^\s*set_driving_cell}]
  set lines [lsearch -all -inline -not -regexp $lines {^\s*set_case_analysis\s.*scan_en}]
  set copy [open $out w]
  puts $copy [join $lines \n]
  close $copy
}

# Every scan_out pin of a written view must have a timing arc
proc require_scan_arcs {lib} {
  set source [open $lib]
  set text [read $source]
  close $source
  set pins [regexp -all -inline {pin\("scan_out\[\d+\]"\) \{[^\}]*?related_pin} $text]
  set count [llength [get_ports -quiet scan_out*]]
  require {$count > 0 && [llength $pins] == $count} "$lib: [llength $pins] of $count scan_out pins have a timing arc"
}
