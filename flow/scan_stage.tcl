# Scan chains of one level, stitched by location after global placement

source flow/common.tcl
source flow/$level/setup.tcl
if {[file exists flow/$level/scan.tcl]} {
  source flow/$level/scan.tcl
}

read_libraries slow
read_db $::env(IN).odb
read_constraints $::env(SDC)
set_wire_values
set_routing_layers -signal $signal_layers
set_dont_use $dont_use

set block [ord::get_db_block]
set db [ord::get_db]

proc centre {inst} {
  set box [$inst getBBox]
  return [list [expr {([$box xMin] + [$box xMax]) / 2}] [expr {([$box yMin] + [$box yMax]) / 2}]]
}

proc first_stage {inst} {
  foreach pattern $::sync_first_stages {
    if {[string match $pattern [$inst getName]]} {
      return 1
    }
  }
  return 0
}

proc output_net {inst pin} {
  set iterm [$inst findITerm $pin]
  set net [$iterm getNet]
  if {$net eq "NULL"} {
    set net [odb::dbNet_create [ord::get_db_block] [$inst getName]_$pin]
    $iterm connect $net
  }
  return $net
}

# Scan flops in location order
# Each group of flops, those of one clock or every scan flop, is cut into
# bands along the edge that holds the scan ports, one band a chain, of equal
# count. Each band is walked as a serpentine over an even number of strips,
# so that its chain starts and ends on that edge.
if {![info exists scan_groups]} {
  set numbers {}
  for {set chain 0} {$chain < $scan_chains} {incr chain} {
    lappend numbers $chain
  }
  set scan_groups [list * $numbers]
}
set port_edge [dict get $pin_sides scan_]
set across [expr {$port_edge in {west east} ? 2 : 1}]
set along [expr {3 - $across}]
set outward [expr {$port_edge in {west south}}]

set scan_flops {}
foreach inst [$block getInsts] {
  if {[string match SDF* [[$inst getMaster] getName]]} {
    lappend scan_flops $inst
  }
}

proc group_flops {clock} {
  if {$clock eq "*"} {
    return $::scan_flops
  }
  set found {}
  foreach cell [all_registers -cells -clock [get_clocks $clock]] {
    set inst [sta::sta_to_db_inst $cell]
    if {[string match SDF* [[$inst getMaster] getName]]} {
      lappend found $inst
    }
  }
  return $found
}

set chains [dict create]
foreach {clock numbers} $scan_groups {
  set flops [lmap inst [group_flops $clock] {concat [list $inst] [centre $inst]}]
  set flops [lsort -integer -index $across $flops]
  set flop_count [llength $flops]
  set chain_count [llength $numbers]
  require {$flop_count >= $chain_count * $scan_strips} "only $flop_count scan flops on $clock"
  for {set band_index 0} {$band_index < $chain_count} {incr band_index} {
    set first [expr {$band_index * $flop_count / $chain_count}]
    set last [expr {($band_index + 1) * $flop_count / $chain_count - 1}]
    set band [lrange $flops $first $last]
    set order {}
    for {set strip 0} {$strip < $scan_strips} {incr strip} {
      set from [expr {$strip * [llength $band] / $scan_strips}]
      set to [expr {($strip + 1) * [llength $band] / $scan_strips - 1}]
      set row [lsort -integer -index $along [lrange $band $from $to]]
      if {$strip % 2 == $outward} {
        set row [lreverse $row]
      }
      lappend order {*}[lmap flop $row {lindex $flop 0}]
    }
    dict set chains [lindex $numbers $band_index] $order
  }
}

# Synchronizer stages
# Where the level names each first stage's partner, the second stage is
# moved to follow its first on the chain, so that the first stage's output
# reaches nothing but its own second stage.
if {[info exists sync_next_stage]} {
  foreach chain [dict keys $chains] {
    foreach inst [dict get $chains $chain] {
      if {![first_stage $inst]} continue
      set partner [$block findInst [string map $sync_next_stage [$inst getName]]]
      require {$partner ne "NULL"} "[$inst getName] has no second stage"
      set found 0
      dict for {other order} $chains {
        set index [lsearch -exact $order $partner]
        if {$index >= 0} {
          dict set chains $other [lreplace $order $index $index]
          set found 1
        }
      }
      require {$found} "[$partner getName] is on no chain"
      set order [dict get $chains $chain]
      set index [lsearch -exact $order $inst]
      dict set chains $chain [linsert $order [expr {$index + 1}] $partner]
      utl::report "[$partner getName] follows [$inst getName] on chain $chain"
    }
  }
}

# No chain ends on a synchronizer's first stage: step back past any
foreach chain [dict keys $chains] {
  set order [dict get $chains $chain]
  set end [expr {[llength $order] - 1}]
  while {$end > 0 && [first_stage [lindex $order $end]]} {
    incr end -1
  }
  require {$end > 0} "chain $chain holds only synchronizer stages"
  dict set chains $chain [concat [lrange $order 0 [expr {$end - 1}]] [lrange $order [expr {$end + 1}] end] [list [lindex $order $end]]]
}

# One clock tree a chain
# A chain that passed from one tree to another would need a lockup latch,
# and the groups are chosen so that none does. The root is the net above the
# buffers and inverters that repair has put on the clock.
proc clock_root {inst} {
  set net [[$inst findITerm CLK] getNet]
  while {1} {
    set driver ""
    foreach iterm [$net getITerms] {
      if {[$iterm isOutputSignal]} {
        set driver [$iterm getInst]
      }
    }
    if {$driver eq "" || ![regexp {^(BUF|INV)} [[$driver getMaster] getName]]} {
      return $net
    }
    set net [[$driver findITerm A] getNet]
  }
}
dict for {chain order} $chains {
  set roots [lsort -unique [lmap inst $order {clock_root $inst}]]
  require {[llength $roots] == 1} "chain $chain passes between [llength $roots] clock trees"
  utl::report "Scan chain $chain on the tree of [[lindex $roots 0] getName]"
}

# Stitching
# Each SI takes the QN of the flop before it. SDFH has no Q, so every stage
# inverts and a chain's output is its input inverted once per flop.
set scan_buffer [$db findMaster $scan_port_buffer]
set chain_report [open $::env(OUT).chains w]
dict for {chain order} $chains {
  # Chain input, through a buffer at the port
  set port [$block findBTerm "scan_in\[$chain\]"]
  require {$port ne "NULL"} "no port scan_in\[$chain\]"
  set port_net [$port getNet]
  require {[llength [$port_net getITerms]] == 0} "scan_in\[$chain\] already has loads"
  set buffer [odb::dbInst_create $block $scan_buffer scan_input$chain]
  set pin_box [$port getBBox]
  $buffer setLocation [$pin_box xMin] [$pin_box yMin]
  $buffer setPlacementStatus PLACED
  [$buffer findITerm A] connect $port_net
  set previous [odb::dbNet_create $block scan_input${chain}_out]
  [$buffer findITerm Y] connect $previous

  foreach flop $order {
    set si [$flop findITerm SI]
    $si disconnect
    $si connect $previous
    set previous [output_net $flop QN]
  }

  # Chain output, gated by scan_en onto the port's buffer, whose tie-off
  # falls away. The gate holds scan_out low in functional mode, as the RTL
  # ties it.
  set gate [odb::dbInst_create $block [$db findMaster $scan_output_gate] scan_output$chain]
  set box [[$flop findITerm QN] getBBox]
  $gate setLocation [$box xMin] [$box yMin]
  $gate setPlacementStatus PLACED
  [$gate findITerm A] connect $previous
  [$gate findITerm B] connect [[$block findBTerm $scan_enable] getNet]
  set previous [odb::dbNet_create $block scan_output${chain}_out]
  [$gate findITerm Y] connect $previous

  set port [$block findBTerm "scan_out\[$chain\]"]
  require {$port ne "NULL"} "no port scan_out\[$chain\]"
  set driver ""
  foreach iterm [[$port getNet] getITerms] {
    if {[$iterm isOutputSignal]} {
      set driver [$iterm getInst]
    }
  }
  require {$driver ne "" && [string match BUF* [[$driver getMaster] getName]]} "scan_out\[$chain\] has no port buffer"
  set input [$driver findITerm A]
  set tie_net [$input getNet]
  $input disconnect
  $input connect $previous
  if {$tie_net ne "NULL"} {
    set loads [lmap iterm [$tie_net getITerms] {expr {[$iterm isInputSignal] ? $iterm : [continue]}}]
    if {[llength $loads] == 0} {
      foreach iterm [$tie_net getITerms] {
        odb::dbInst_destroy [$iterm getInst]
      }
      odb::dbNet_destroy $tie_net
    }
  }

  puts $chain_report "chain $chain [llength $order] [[lindex $order 0] getName] [[lindex $order end] getName]"
  utl::report "Scan chain $chain: [llength $order] flops"
}
close $chain_report

# Stitch checks
# Each flop is on exactly one chain, and no SI still loops to its own QN.
set stitched 0
set loops 0
foreach inst [$block getInsts] {
  if {![string match SDF* [[$inst getMaster] getName]]} continue
  incr stitched
  if {[[$inst findITerm SI] getNet] eq [[$inst findITerm QN] getNet]} {
    incr loops
  }
}
require {$stitched == [llength [concat {*}[dict values $chains]]]} "$stitched scan flops, [llength [concat {*}[dict values $chains]]] on chains"
require {$loops == 0} "$loops scan flops still take their own QN"

# Enable tree
# The electrical repair of global placement strings scan_en through a deep
# chain of buffers, so the tree is built again by location: leaf buffers
# over groups of SE pins, a middle level over groups of leaves, and one
# buffer at the port.
proc remove_port_tree {net} {
  foreach iterm [$net getITerms] {
    set inst [$iterm getInst]
    if {![$iterm isInputSignal] || ![string match BUF* [[$inst getMaster] getName]]} continue
    set below [[$inst findITerm Y] getNet]
    remove_port_tree $below
    foreach load [$below getITerms] {
      if {[$load isInputSignal]} {
        $load disconnect
        $load connect $net
      }
    }
    odb::dbInst_destroy $inst
    odb::dbNet_destroy $below
  }
}

# Groups of at most size pins, cut into bands by y and runs by x
proc location_groups {iterms size} {
  set points [lmap iterm $iterms {concat [list $iterm] [centre [$iterm getInst]]}]
  set count [llength $points]
  set groups_needed [expr {int(ceil(double($count) / $size))}]
  set bands [expr {max(1, int(round(sqrt($groups_needed))))}]
  set points [lsort -integer -index 2 $points]
  set groups {}
  for {set band 0} {$band < $bands} {incr band} {
    set row [lsort -integer -index 1 [lrange $points [expr {$band * $count / $bands}] [expr {($band + 1) * $count / $bands - 1}]]]
    set runs [expr {int(ceil(double([llength $row]) / $size))}]
    for {set run 0} {$run < $runs} {incr run} {
      lappend groups [lrange $row [expr {$run * [llength $row] / $runs}] [expr {($run + 1) * [llength $row] / $runs - 1}]]
    }
  }
  return $groups
}

proc buffer_groups {groups cell name} {
  set buffers {}
  foreach group $groups {
    set x [expr {[tcl::mathop::+ {*}[lmap point $group {lindex $point 1}]] / [llength $group]}]
    set y [expr {[tcl::mathop::+ {*}[lmap point $group {lindex $point 2}]] / [llength $group]}]
    set pins [lmap point $group {
      set iterm [lindex $point 0]
      sta::find_pin "[[$iterm getInst] getName]/[[$iterm getMTerm] getName]"
    }]
    set buffer [insert_buffer -buffer_cell $cell -load_pins $pins \
      -location [list [ord::dbu_to_microns $x] [ord::dbu_to_microns $y]] -buffer_name $name -net_name ${name}_net]
    lappend buffers [[ord::get_db_block] findInst [get_full_name $buffer]]
  }
  return $buffers
}

set enable_net [[$block findBTerm $scan_enable] getNet]
remove_port_tree $enable_net
set sinks [lmap iterm [$enable_net getITerms] {expr {[$iterm isInputSignal] ? $iterm : [continue]}}]
set gate_pins [lmap iterm $sinks {expr {[[$iterm getMTerm] getName] eq "SE" && [string match ICG* [[[$iterm getInst] getMaster] getName]] ? $iterm : [continue]}}]
require {[llength $gate_pins] == [llength [instances_of ICG*]]} "[llength $gate_pins] of [llength [instances_of ICG*]] clock gates take $scan_enable at SE"
lassign $scan_enable_cells leaf_cell branch_cell root_cell
set leaves [buffer_groups [location_groups $sinks $scan_enable_fanout] $leaf_cell scan_enable_leaf]
set middles [buffer_groups [location_groups [lmap inst $leaves {$inst findITerm A}] 12] $branch_cell scan_enable_branch]
set root [buffer_groups [list [concat {*}[location_groups [lmap inst $middles {$inst findITerm A}] [llength $middles]]]] $root_cell scan_enable_root]

proc tree_depth {net depth} {
  set deepest $depth
  set fanout 0
  set widest 0
  foreach iterm [$net getITerms] {
    if {![$iterm isInputSignal]} continue
    incr fanout
    set inst [$iterm getInst]
    if {[string match BUF* [[$inst getMaster] getName]]} {
      lassign [tree_depth [[$inst findITerm Y] getNet] [expr {$depth + 1}]] below below_widest
      set deepest [expr {max($deepest, $below)}]
      set widest [expr {max($widest, $below_widest)}]
    }
  }
  return [list $deepest [expr {max($fanout, $widest)}]]
}
lassign [tree_depth $enable_net 0] depth widest
utl::report "scan_en tree: [llength $sinks] pins, [llength $leaves] leaves, [llength $middles] branches, $depth levels, largest fanout $widest"
require {$depth == 3 && $widest <= $scan_enable_fanout} "scan_en tree is $depth levels deep with a fanout of $widest"
foreach inst [concat $leaves $middles $root] {
  $inst setDoNotTouch 1
}

# The new chain nets get their electrical repair here; the placement stage
# legalizes the port buffers.
estimate_parasitics -placement
repair_design
check_endpoints $unconstrained_allowed

write_db $::env(OUT).odb
write_def $::env(OUT).def
write_verilog $::env(OUT).v
