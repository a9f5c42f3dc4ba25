# Hold repair of the routed top in shift mode, around its fill

source flow/common.tcl
source flow/$level/setup.tcl

# One corner, FF, where shift hold is tightest, since with several corners
# loaded the port delays that count from the mean clock arrival mix them.
read_corner_libraries {fast}
read_db $::env(IN).odb
set_wire_values
set_dont_use $dont_use
set_routing_layers -signal $signal_layers
set_routing_layers -clock $clock_layers
set route_layers [list -bottom_routing_layer $bottom_route_layer -top_routing_layer $top_layer]

extract_parasitics -for_timing -ext_model_file $platform/rcx_patterns.rules
set ::clock_tree_built 1
read_constraints $::env(SHIFT_SDC)
hold_port_tree $scan_enable
set summary $::env(OUT).summary.rpt
tee -file $summary {report_worst_slack -min}
tee -append -file $summary {report_tns -min}

# Repair
# Shift has microseconds of setup in hand, so only hold is aimed at. The
# stage before repairs func alone, and its buffers and moves can cost shift
# hold.
# A speed grade may repair the shift hold of registers named by
# SHIFT_HOLD_REGISTERS (instance patterns, comma-separated) with a larger
# hold uncertainty (SHIFT_HOLD_UNCERTAINTY, ps). The AHB side's registers take
# their test clock over the 278 um wire from the scan_clk pin, which this
# stage's extraction reads about 31 ps faster at FF than sign-off's: on
# fast8 the flow read +14.7 ps of shift hold at FF into the dsp ready
# synchronizer where sign-off read -12.7 ps.
if {[info exists ::env(SHIFT_HOLD_REGISTERS)] && $::env(SHIFT_HOLD_REGISTERS) ne ""} {
  set pins {}
  foreach pattern [split $::env(SHIFT_HOLD_REGISTERS) ,] {
    foreach inst [[ord::get_db_block] getInsts] {
      if {[string match $pattern [$inst getName]] && [$inst findITerm CLK] ne "NULL"} {
        lappend pins [get_pins [$inst getName]/CLK]
      }
    }
  }
  require {[llength $pins] > 0} "no register matches $::env(SHIFT_HOLD_REGISTERS)"
  set_clock_uncertainty -hold $::env(SHIFT_HOLD_UNCERTAINTY) $pins
  utl::report "Shift hold of [llength $pins] registers repaired with $::env(SHIFT_HOLD_UNCERTAINTY) ps of uncertainty"
}
remove_fillers
repair_on_extracted_wires 0 $hold_margin [list -ext_model_file $platform/rcx_patterns.rules -exact] $route_layers
filler_placement $fill_cells
global_connect
check_placement -verbose
detailed_route {*}$route_layers -output_drc $::env(OUT).drc.rpt -verbose 1
set antennas [check_antennas -report_file $::env(OUT).antenna.rpt]
require {$antennas == 0} "$antennas antenna violations after the ECO"

extract_parasitics -for_timing -ext_model_file $platform/rcx_patterns.rules
tee -append -file $summary {report_worst_slack -min}
tee -append -file $summary {report_tns -min}
tee -append -file $summary {report_worst_slack -max}

write_db $::env(OUT).odb
write_def $::env(OUT).def
write_verilog $::env(OUT).v
