# Hand-off views of a final level at one corner, one mode a session

source flow/common.tcl
source flow/views.tcl
source flow/$level/setup.tcl

set mode $::env(MODE)
set corner $::env(CORNER)
set out $::env(OUT)
set work $::env(WORK)
read_libraries $corner
read_db $::env(IN).odb

# Parasitics
# The functional session extracts them with the rules that sign-off uses,
# one set for every ASAP7 corner, and the shift session reads them back.
set spef $out/${design}_$corner.spef
if {$mode eq "func"} {
  extract_parasitics -ext_model_file $platform/rcx_patterns.rules
  write_spef $spef
}

# Constraints on the built tree, with the parasitics read again after them
# so that their port loads are timed. The functional ones go without their
# port drivers until the timing model is written.
read_spef $spef
set ::clock_tree_built 1
set sdc $work/${design}_${mode}_$corner.sdc
if {$mode eq "func"} {
  set drivers [write_sdc_without_drivers $::env(SDC) $sdc]
} else {
  file copy -force $::env(SDC) $sdc
  set drivers {}
}
read_constraints $sdc
read_spef $spef

# Timing view
# A level with routed views of its own hands them on, marked like the model.
set srams $flow_macros
if {[info exists ::env(PARTITION_MACROS)]} {
  lappend srams {*}$::env(PARTITION_MACROS)
}
set note "Estimate: [join $srams { and }] [expr {[llength $srams] > 1 ? "have" : "has"}] a typical timing view only, used at every corner with a 10% derate"
if {[info exists ::env(PARTITION_MACROS)]} {
  append note ", and the partitions are timed by their own views"
}
if {$mode eq "func"} {
  if {[info exists ::env(ROUTED_LIB)]} {
    write_marked_liberty $::env(ROUTED_LIB) $out/${design}_$corner.lib $note
  } else {
    write_timing_model -library_name ${design}_$corner $work/${design}_$corner.lib
    write_marked_liberty $work/${design}_$corner.lib $out/${design}_$corner.lib $note
  }
  if {$corner eq "slow" && ![info exists ::env(ROUTED_LIB)]} {
    write_abstract_lef -bloat_occupied_layers $out/$design.lef
  }
}

# Mean clock arrival at the registers that the port budgets count from,
# with the port drivers set again as sign-off reads the constraints. A
# generated clock is counted from the clock port that feeds its source.
foreach line $drivers {
  uplevel #0 $line
}
set clock_ports {}
foreach clock [all_clocks] {
  if {![$clock is_generated]} {
    foreach source [get_property $clock sources] {
      lappend clock_ports [get_full_name $source]
    }
  }
}
set figures [open $work/${design}_${mode}_$corner.arrival w]
foreach name [budget_clocks $::env(SDC)] {
  set clock [get_clocks $name]
  set sources [get_property $clock sources]
  if {[$clock is_generated]} {
    set sources [get_fanin -to $sources -flat -startpoints_only]
  }
  set ports [lmap source $sources {
    set port [get_full_name $source]
    if {$port ni $clock_ports} continue
    set port
  }]
  require {[llength $ports] == 1} "$name is fed by the clock ports {$ports}"
  set arrival [mean_clock_arrival $name]
  require {$arrival > 0} "no mean arrival of $name at $corner"
  puts $figures [format "%s %s %.1f" $name $ports $arrival]
  utl::report [format "Mean arrival of %s at %s: %.1f ps from %s" $name $corner $arrival $ports]
}
close $figures
