# Shared procs of the lock ECO stages

# The release's cells, one a line with their placement status and hold, as
# the first stage wrote them
proc read_start_cells {file} {
  set cells [dict create]
  set channel [open $file]
  while {[gets $channel line] >= 0} {
    dict set cells [lindex $line 0] [lrange $line 1 2]
  }
  close $channel
  return $cells
}

# Every start cell stays where it is and as it is. Repair can still buffer
# the nets between them.
proc hold_start_cells {cells} {
  set block [ord::get_db_block]
  set held 0
  dict for {name state} $cells {
    set inst [$block findInst $name]
    require {$inst ne "NULL"} "start cell $name is missing"
    $inst setPlacementStatus FIRM
    $inst setDoNotTouch 1
    incr held
  }
  utl::report "Start cells held: $held"
}

# Cells added since the start, by master
proc added_cells {cells} {
  set added [dict create]
  foreach inst [[ord::get_db_block] getInsts] {
    set master [[$inst getMaster] getName]
    if {[dict exists $cells [$inst getName]] || $master in $::fill_cells} continue
    dict incr added $master
  }
  return $added
}

proc report_added_cells {cells file} {
  set added [added_cells $cells]
  set total 0
  set channel [open $file w]
  foreach master [lsort [dict keys $added]] {
    puts $channel "$master [dict get $added $master]"
    incr total [dict get $added $master]
  }
  puts $channel "total $total"
  close $channel
  utl::report "Cells added: $total"
  return $total
}

# Timing of one mode at each loaded corner, on the parasitics at hand
proc report_mode_timing {file corners} {
  foreach corner $corners {
    tee -append -file $file [list report_checks -corner $corner -path_delay max -format end -group_path_count 1]
    tee -append -file $file [list report_checks -corner $corner -path_delay min -format end -group_path_count 1]
  }
  tee -append -file $file {report_worst_slack -max}
  tee -append -file $file {report_tns -max}
  tee -append -file $file {report_worst_slack -min}
  tee -append -file $file {report_tns -min}
}

# Overflow in the last congestion total of a route log
proc route_overflow {text} {
  set totals [regexp -all -inline -line {^Total\s.*/\s*(\d+)\s*$} $text]
  require {[llength $totals] > 0} "no congestion total in the route report"
  return [lindex $totals end]
}

# Violations that the router left, and nets that it left without wires. The
# router writes its report only when violations are left, so a report that
# holds anything counts at least one.
proc report_route_result {out} {
  set violations 0
  if {[file exists $out.drc.rpt]} {
    set channel [open $out.drc.rpt]
    set text [read $channel]
    close $channel
    set violations [regexp -all -line -nocase {violation} $text]
    if {$violations == 0 && [string trim $text] ne ""} {
      set violations 1
    }
  }
  set open_nets 0
  foreach net [[ord::get_db_block] getNets] {
    if {[$net getSigType] in {SIGNAL CLOCK} && [$net getWire] eq "NULL" \
        && [llength [$net getITerms]] + [llength [$net getBTerms]] > 1} {
      incr open_nets
    }
  }
  utl::report "Route: $violations violations, $open_nets nets without wires"
  require {$open_nets == 0} "$open_nets nets have no wires"
  return $violations
}

# One round of repair on extracted wires
# Repair runs inside an incremental routing session. Every net that gained a
# buffer or whose cell changed size loses its wires and is routed again in
# full, so no old wire is left against a moved pin.
proc eco_repair_round {setup_margin hold_margin hold_args route_layers} {
  set block [ord::get_db_block]
  set before [dict create]
  foreach inst [$block getInsts] {
    dict set before $inst [[$inst getMaster] getName]
  }
  global_route -start_incremental
  repair_design
  if {$setup_margin ne ""} {
    repair_timing -setup -setup_margin $setup_margin
  }
  repair_timing -hold -hold_margin $hold_margin {*}$hold_args
  detailed_placement
  check_placement -verbose
  set changed [dict create]
  foreach inst [$block getInsts] {
    if {[dict exists $before $inst] && [dict get $before $inst] eq [[$inst getMaster] getName]} continue
    foreach iterm [$inst getITerms] {
      set net [$iterm getNet]
      if {$net ne "NULL" && [$net getSigType] in {SIGNAL CLOCK}} {
        dict set changed $net 1
      }
    }
  }
  foreach net [dict keys $changed] {
    if {[$net getWire] ne "NULL"} {
      odb::dbWire_destroy [$net getWire]
    }
  }
  global_route -end_incremental -verbose
  detailed_route {*}$route_layers -output_drc $::env(OUT).drc.rpt -verbose 1
  utl::report "Repair round: [dict size $changed] nets routed again"
  return [dict size $changed]
}

# Centre of a pin
proc pin_point {iterm} {
  set box [$iterm getBBox]
  return [list [expr {([$box xMin] + [$box xMax]) / 2.0}] [expr {([$box yMin] + [$box yMax]) / 2.0}]]
}
