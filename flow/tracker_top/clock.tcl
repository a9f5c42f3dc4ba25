# Top clock trees below the regional gates

set block [ord::get_db_block]
set db [ord::get_db]

# SRAM clock pins
# The tree builder would give the SRAM a macro tree of its own, clocked well
# before the registers, so its pins leave gclk_top until the tree is built.
set gclk_top [[[$block findInst u_clock_trunk.u_gate_top.u_icg] findITerm GCLK] getNet]
set macro_clocks {}
foreach inst [instances_of fakeregfile_*] {
  foreach pin {wclk rclk} {
    set iterm [$inst findITerm $pin]
    require {[$iterm getNet] eq $gclk_top} "[$inst getName]/$pin is not on gclk_top"
    lappend macro_clocks $iterm
    $iterm disconnect
  }
}

# Trees
# Only gclk_top and the hclk root get a tree. The trunk above the gates is
# built already, and each partition gate drives one clock pin, behind which
# the partition has its own tree.
set hclk_root ""
foreach iterm [[[$block findBTerm hclk] getNet] getITerms] {
  set mux [$iterm getInst]
  foreach output [$mux getITerms] {
    if {[$output isOutputSignal]} {
      set hclk_root [$output getNet]
    }
  }
}
require {$hclk_root ne ""} "hclk drives no root mux"
set hclk_mux $mux

# The top's registers span the die, so gclk_top's tree reaches 250 um from
# its gate where a partition's reaches 80. In RVT cells with its wires on M5
# its latency was 340 to 360 ps at SS, far behind the partitions' 193 ps.
# LVT cells, with the levels above the leaves on M6 and M7 under the tree's
# rule, bring it to about 220 ps, inside the partitions' window. Skew is
# bounded at the 45 ps that the hierarchy's budget gives the top's tree.
clock_tree_synthesis -clk_nets [list [$gclk_top getName] [$hclk_root getName]] \
  -root_buf BUFx24_ASAP7_75t_L -buf_list {BUFx12f_ASAP7_75t_L BUFx16f_ASAP7_75t_L BUFx24_ASAP7_75t_L} \
  -max_skew 45 -apply_ndr full

# Each SRAM clock pin then hangs on the register tree through a buffer of
# its own, driven from the net above the leaf buffer nearest to it. Each pin
# loads 25 fF, so a BUFx8 left the SRAM 25 ps behind the registers.
set leaves {}
foreach net [$block getNets] {
  set driver ""
  set sinks 0
  foreach iterm [$net getITerms] {
    if {[$iterm isOutputSignal]} {
      set driver [$iterm getInst]
    } elseif {[[$iterm getMTerm] getName] eq "CLK" && [string match SDF* [[[$iterm getInst] getMaster] getName]]} {
      incr sinks
    }
  }
  if {$driver ne "" && $sinks > 0 && [string match BUF* [[$driver getMaster] getName]]} {
    lappend leaves $driver
  }
}
require {[llength $leaves] > 0} "the top's tree has no leaf buffers"
set macro_clock_buffer BUFx16f_ASAP7_75t_L
foreach iterm $macro_clocks {
  set pin [$iterm getBBox]
  set best ""
  set best_distance 0
  foreach leaf $leaves {
    set box [$leaf getBBox]
    set distance [expr {abs([$box xMin] - [$pin xMin]) + abs([$box yMin] - [$pin yMin])}]
    if {$best eq "" || $distance < $best_distance} {
      set best $leaf
      set best_distance $distance
    }
  }
  set parent [[$best findITerm A] getNet]
  set buffer [odb::dbInst_create $block [$db findMaster $macro_clock_buffer] clkbuf_macro_[llength [$block getInsts]]]
  $buffer setLocation [$pin xMin] [$pin yMin]
  $buffer setPlacementStatus PLACED
  [$buffer findITerm A] connect $parent
  set net [odb::dbNet_create $block [$buffer getName]_out]
  $net setSigType CLOCK
  [$buffer findITerm Y] connect $net
  $iterm connect $net
  utl::report "[[$iterm getInst] getName]/[[$iterm getMTerm] getName] on [$buffer getName], fed from [$parent getName] above leaf [$best getName]"
}

# Registers clocked one level above their leaf
# A speed grade may name registers (EARLY_CLOCK_REGISTERS, instance patterns,
# comma-separated) that take their clock from the net above their leaf
# buffer, about one buffer earlier, ahead of every repair. The slot table's
# marker copy is the one: at 888 ps its output paths miss by 16 ps in the
# cycle after capture (DR-23), while its input paths are bound by the hold
# buffers that the markers need at FF, which an earlier clock makes fewer.
if {[info exists ::env(EARLY_CLOCK_REGISTERS)] && $::env(EARLY_CLOCK_REGISTERS) ne ""} {
  set patterns [split $::env(EARLY_CLOCK_REGISTERS) ,]
  set moved 0
  foreach inst [$block getInsts] {
    set clock_pin [$inst findITerm CLK]
    if {$clock_pin eq "NULL" || ![string match SDF* [[$inst getMaster] getName]]} {
      continue
    }
    set named 0
    foreach pattern $patterns {
      if {[string match $pattern [$inst getName]]} {
        set named 1
      }
    }
    if {!$named} {
      continue
    }
    set leaf_buffer ""
    foreach iterm [[$clock_pin getNet] getITerms] {
      if {[$iterm isOutputSignal]} {
        set leaf_buffer [$iterm getInst]
      }
    }
    require {$leaf_buffer ne "" && [string match BUF* [[$leaf_buffer getMaster] getName]]} \
      "[$inst getName] has no leaf buffer on its clock"
    set parent [[$leaf_buffer findITerm A] getNet]
    $clock_pin disconnect
    $clock_pin connect $parent
    incr moved
  }
  require {$moved > 0} "no register matches $::env(EARLY_CLOCK_REGISTERS)"
  utl::report "$moved registers take their clock from the net above their leaf buffer"
}

# Registers in SLVT
# A speed grade may name registers (SLVT_REGISTERS, instance patterns,
# comma-separated) whose scan flops take the SLVT twin of their master ahead
# of every repair, for a shorter clock-to-output on the paths they launch.
# The slot table's marker copy is the one at 888 ps (DR-23): its output
# paths run about 840 ps of logic to slot_leaf, so the earlier launch leaves
# their hold at FF far from the margin, while its inputs' hold depends on
# its clock and hold time, not on its launch.
if {[info exists ::env(SLVT_REGISTERS)] && $::env(SLVT_REGISTERS) ne ""} {
  set patterns [split $::env(SLVT_REGISTERS) ,]
  set swapped 0
  foreach inst [$block getInsts] {
    set master_name [[$inst getMaster] getName]
    if {![regexp {^(SDF\w+_ASAP7_75t_)(R|L|SL)$} $master_name -> stem vt]} {
      continue
    }
    set named 0
    foreach pattern $patterns {
      if {[string match $pattern [$inst getName]]} {
        set named 1
      }
    }
    if {!$named || $vt eq "SL"} {
      continue
    }
    set master [$db findMaster ${stem}SL]
    require {$master ne "NULL"} "no SLVT twin of $master_name"
    $inst swapMaster $master
    incr swapped
  }
  require {$swapped > 0} "no register matches $::env(SLVT_REGISTERS)"
  utl::report "$swapped registers take the SLVT twin of their master"
}

# Test clock into the hclk mux
# In test modes both roots take scan_clk. The hclk tree, with under a hundred
# registers, then reached them about 250 ps before gclk_top's tree reached
# its own at SS, and shift broke hold into the dsp side's synchronizers and
# at the AHB outputs. A chain of buffers on scan_clk's way into the hclk mux
# delays that side in test modes alone.
# Synthesis built the mux from an OA222 with scan_clk on two inputs, so the
# chain drives both.
set scan_clk_net [[$block findBTerm scan_clk] getNet]
set test_net $scan_clk_net
set test_nets {}
for {set index 0} {$index < $hclk_test_delay_cells} {incr index} {
  set test_inputs {}
  foreach iterm [$hclk_mux getITerms] {
    if {[$iterm getNet] eq $test_net} {
      lappend test_inputs [get_pins [$hclk_mux getName]/[[$iterm getMTerm] getName]]
    }
  }
  require {[llength $test_inputs] > 0} "scan_clk does not reach the hclk mux"
  insert_buffer -buffer_cell $hclk_test_delay_cell -load_pins $test_inputs \
    -buffer_name hclk_test_delay_$index -net_name hclk_test_delay_$index
  set test_net [[$hclk_mux findITerm [get_property [lindex $test_inputs 0] lib_pin_name]] getNet]
  lappend test_nets $test_net
}

# The chain's first buffer is 290 um from the scan_clk pin. A BUFx12f at
# the pin drives that wire as a clock net, kept from repair, which had
# strung a BUFx2 and a BUFx3 along it and made the hclk side 340 ps late.
set chain_head ""
foreach iterm [$scan_clk_net getITerms] {
  if {[string match hclk_test_delay_* [[$iterm getInst] getName]]} {
    set chain_head $iterm
  }
}
require {$chain_head ne ""} "the hclk test chain does not start on scan_clk"
set pin [[lindex [[$block findBTerm scan_clk] getBPins] 0] getBBox]
insert_buffer -buffer_cell $hclk_test_drive_cell -load_pins [get_pins [[$chain_head getInst] getName]/A] \
  -location [list [ord::dbu_to_microns [$pin xMin]] [ord::dbu_to_microns [$pin yMax]]] \
  -buffer_name hclk_test_drive -net_name hclk_test_drive
lappend test_nets [$chain_head getNet]
foreach inst [$block getInsts] {
  if {[string match hclk_test_d* [$inst getName]]} {
    $inst setDoNotTouch 1
  }
}
foreach net $test_nets {
  $net setSigType CLOCK
  $net setDoNotTouch 1
}
detailed_placement
