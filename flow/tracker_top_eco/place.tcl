# Lock patch on release 1.0's final top: new cells, their connections and
# places, the scan chain and the incremental global routes

source flow/common.tcl
source flow/$level/setup.tcl
source flow/$level/scan.tcl
source flow/tracker_top_eco/procs.tcl

set eco_overflow_allowance 10

read_corner_libraries $repair_corners
read_db $::env(IN).odb
set_wire_values
set_dont_use $dont_use
set_routing_layers -signal $signal_layers
set_routing_layers -clock $clock_layers

set block [ord::get_db_block]
set db [ord::get_db]

# The release's timing, by which new loads are kept off its tight nets
extract_parasitics -for_timing -ext_model_file $platform/rcx_patterns.rules
set ::clock_tree_built 1
read_constraints $::env(SDC)

# Start cells and fill
# Every cell of the release is fixed and kept from the repairs before
# anything moves. The fill comes out whole and goes back at the end in every
# place that no new cell has taken, so only fill that gives way is lost.
set start_file [open $::env(OUT).start w]
set fill_file [open $::env(OUT).fill w]
set fills {}
set start_cells [dict create]
foreach inst [$block getInsts] {
  if {[[$inst getMaster] getName] in $fill_cells} {
    lappend fills $inst
    puts $fill_file "[$inst getName] [[$inst getMaster] getName] [$inst getLocation] [$inst getOrient] [$inst getPlacementStatus]"
  } else {
    dict set start_cells [$inst getName] [$inst getPlacementStatus]
    puts $start_file "[list [$inst getName]] [$inst getPlacementStatus] [$inst isDoNotTouch]"
  }
}
close $start_file
close $fill_file
hold_start_cells $start_cells
foreach inst $fills {
  odb::dbInst_destroy $inst
}
utl::report "Fill cells removed: [llength $fills]"

# Routes of the edits, with the release's layer capacities
set_global_routing_layer_adjustment M2-M4 0.25
set_global_routing_layer_adjustment M5 0.2
set_global_routing_layer_adjustment M6 0.0
set_global_routing_layer_adjustment M7 0.0
global_route -start_incremental

# Registers by their names in the source, without escapes and type suffix
set registers [dict create]
foreach inst [$block getInsts] {
  if {![string match SDF* [[$inst getMaster] getName]]} continue
  regsub {\$_.*$} [string map {\\ {}} [$inst getName]] {} source_name
  dict set registers $source_name $inst
}

proc register {name} {
  require {[dict exists $::registers $name]} "no register $name"
  return [dict get $::registers $name]
}

# A start cell's pin moves to another net with the cell's hold lifted for
# the edit alone.
proc reconnect {iterm net} {
  set inst [$iterm getInst]
  $inst setDoNotTouch 0
  $iterm disconnect
  join_net $iterm $net
  $inst setDoNotTouch 1
}

# A new pin joins a held net in the same way, so the scan enable tree keeps
# its hold.
proc join_net {iterm net} {
  set held [$net isDoNotTouch]
  $net setDoNotTouch 0
  $iterm connect $net
  $net setDoNotTouch $held
}

proc pin_net {inst pin} {
  set iterm [$inst findITerm $pin]
  require {$iterm ne "NULL" && [$iterm getNet] ne "NULL"} "[$inst getName]/$pin has no net"
  return [$iterm getNet]
}

# Patch ports on nets of the layout
# Every input bit names the net that carries it. The two D nets of each
# register are the old net on its D pin and the new net of the patched
# output, which takes over that pin.
set bound [dict create]
set d_pins [dict create]
proc bind {port net {inverted 0}} {
  dict set ::bound $port [list $net $inverted]
}
for {set s 0} {$s < 8} {incr s} {
  set partition [$block findInst u_sc$s]
  for {set bit 0} {$bit < 2} {incr bit} {
    bind "ctx_cmd\[[expr {2 * $s + $bit}]\]" [pin_net $partition "ctx_cmd\[$bit\]"]
  }
  for {set bit 0} {$bit < 7} {incr bit} {
    set index [expr {7 * $s + $bit}]
    bind "ctx_leaf\[$index\]" [pin_net $partition "ctx_leaf\[$bit\]"]
    bind "dif_leaf\[$index\]" [pin_net $partition "dif_leaf\[$bit\]"]
    bind "sc_leaf_n\[$index\]" [pin_net [register "u_ctx_manager.leaf\[$s\]\[$bit\]"] QN]
  }
  bind "dif_valid\[$s\]" [pin_net $partition dif_valid]
  bind "sts_lock\[$s\]" [pin_net $partition sts_lock]
  bind "sc_live\[$s\]" [pin_net [register "u_ctx_manager.live\[$s\]"] QN] 1
  bind "refresh_n\[$s\]" [pin_net [register "u_cmd_builder.refresh\[$s\]"] QN]
  set lock [register "u_cmd_builder.lock\[$s\]"]
  bind "lock_n\[$s\]" [pin_net $lock QN]
  bind "lock_d\[$s\]" [pin_net $lock D]
  dict set d_pins "lock_d_patched\[$s\]" [$lock findITerm D]
  set rdata [register "u_ahb_regs.u_reg_file.ack_rdata\[$s\]"]
  bind "rdata_d\[$s\]" [pin_net $rdata D]
  dict set d_pins "rdata_d_patched\[$s\]" [$rdata findITerm D]
}
foreach {port width} {pending 1 write_held 1 status_busy 1 addr_held 10 wdata_held 8 status_count 3} {
  if {$width == 1} {
    bind ${port}_n [pin_net [register u_ahb_regs.u_reg_file.$port] QN]
  } else {
    for {set bit 0} {$bit < $width} {incr bit} {
      bind "${port}_n\[$bit\]" [pin_net [register "u_ahb_regs.u_reg_file.$port\[$bit\]"] QN]
    }
  }
}

# Pins and pull of each net of the release
# A port may take any net that carries its signal: the buffered copies, the
# nets before and after its inverter pairs and, for an XOR or XNOR input,
# an inverted copy too, for which the cell turns into its complement. A new
# load then goes to the copy nearest to it. The pull of a net grows as its
# slack in the release shrinks, and for a register's own output, so new
# wire stays off the release's late paths and weak drivers. The weights are
# taken from the release's timing, before any new cell exists.
proc copies_of {root inverted} {
  set found [dict create]
  set nets [list [list $root $inverted]]
  while {[llength $nets] > 0} {
    lassign [lindex $nets 0] net parity
    set nets [lrange $nets 1 end]
    if {[dict exists $found $net] || [$net getSigType] ne "SIGNAL"} continue
    dict set found $net $parity
    foreach iterm [$net getITerms] {
      set inst [$iterm getInst]
      set master [[$inst getMaster] getName]
      if {![regexp {^(BUF|HB|INV)} $master]} continue
      set flip [expr {[string match INV* $master] ? 1 - $parity : $parity}]
      if {[$iterm isInputSignal]} {
        set other [[$inst findITerm Y] getNet]
      } else {
        set other [[$inst findITerm A] getNet]
      }
      if {$other ne "NULL"} {
        lappend nets [list $other $flip]
      }
    }
  }
  return $found
}

proc net_weight {net} {
  set paths [find_timing_paths -path_delay max -through [sta::find_net [$net getName]] -group_path_count 1]
  set slack [expr {[llength $paths] > 0 ? [get_property [lindex $paths 0] slack] : 1e6}]
  set weight [expr {$slack < 100 ? 30.0 : ($slack < 200 ? 10.0 : ($slack < 400 ? 3.0 : 1.0))}]
  foreach iterm [$net getITerms] {
    if {[$iterm isOutputSignal] && [string match SDF* [[[$iterm getInst] getMaster] getName]]} {
      set weight [expr {max($weight, 4.0)}]
    }
  }
  return $weight
}

# Each port's own net is a copy in its polarity; equivalents maps it to all
# copies with their polarity, and net_pins to their pins with the pull.
set new_inst [dict create]
set net_pins [dict create]
set equivalents [dict create]
set bound_nets [dict create]
dict for {port binding} $bound {
  lassign $binding root inverted
  if {[regexp {^(lock_d|rdata_d)\[} $port]} {
    set copies [dict create $root 0]
  } else {
    set copies [copies_of $root $inverted]
  }
  set own ""
  dict for {net parity} $copies {
    if {$parity == 0 && ($own eq "" || $net eq $root)} {
      set own $net
    }
  }
  require {$own ne ""} "no net carries $port in its own polarity"
  dict set bound_nets $port $own
  dict set equivalents $own $copies
  set points {}
  dict for {net parity} $copies {
    set weight [net_weight $net]
    foreach iterm [$net getITerms] {
      lappend points [concat [pin_point $iterm] $weight $parity]
    }
  }
  dict set net_pins $own $points
}
set bound $bound_nets
utl::report "Release nets open to the patch: [llength [concat {*}[lmap copies [dict values $equivalents] {dict keys $copies}]]] for [dict size $equivalents] signals"

# Patch netlist
set channel [open $::env(PATCH)]
set text [read $channel]
close $channel
require {![regexp {\d'b[01]} $text]} "the patch netlist ties a pin to a constant"
require {![regexp {^\s*assign\s} $text]} "the patch netlist joins nets by assign"
set ports [dict create]
foreach {match direction range name} [regexp -all -inline -line {^\s*(input|output)\s+(\[\d+:\d+\]\s+)?(\w+)\s*;} $text] {
  if {$range eq ""} {
    dict set ports $name $direction
  } else {
    regexp {\[(\d+):(\d+)\]} $range -> high low
    for {set bit $low} {$bit <= $high} {incr bit} {
      dict set ports "$name\[$bit\]" $direction
    }
  }
}
set patch_cells {}
foreach statement [split $text ";"] {
  if {[regexp {^\s*([A-Z]\w*_ASAP7_75t_\w+)\s+(\S+)\s*\((.*)\)\s*$} $statement -> master name pins]} {
    lappend patch_cells [list [string trimleft $name \\] $master [regexp -all -inline {\.(\w+)\(([^()]*)\)} $pins]]
  }
}
dict for {port direction} $ports {
  if {$port in {clk rst_n}} continue
  if {$direction eq "input"} {
    require {[dict exists $bound $port]} "patch input $port has no net"
  } else {
    require {[dict exists $d_pins $port]} "patch output $port has no D pin"
  }
}
utl::report "Patch: [llength $patch_cells] cells, [dict size $ports] port bits"

# Register names of the resynthesized netlist, which equivalence pairs by name
set channel [open $::env(REFERENCE)]
set reference [read $channel]
close $channel
set reference_names [dict create]
foreach name [regexp -all -inline {u_cmd_builder\.(?:leaf_master|start_seen|lock_lost)\[\d\]\$\w+} $reference] {
  regsub {\$_.*$} $name {} base
  dict lappend reference_names $base $name
}

# Cells
# Each DFFHQN becomes the SDFH of the same drive. The patch's other cells
# and nets take its own names behind a prefix.
set prefix lock_patch_
set new_cells {}
set new_nets [dict create]
set clock_pins {}
set reset_pins {}
set flops {}
set gate_of [dict create]
proc patch_net {name} {
  if {[dict exists $::bound $name]} {
    return [dict get $::bound $name]
  }
  if {![dict exists $::new_nets $name]} {
    set net_name $::prefix[string map {[ _ ] {}} [string trim $name _]]
    dict set ::new_nets $name [odb::dbNet_create $::block $net_name]
  }
  return [dict get $::new_nets $name]
}
foreach cell $patch_cells {
  lassign $cell name master pins
  if {[regexp {^DFFHQNx(\d)_ASAP7_75t_(\w+)$} $master -> drive vt]} {
    regsub {\$_.*$} $name {} base
    require {[dict exists $reference_names u_cmd_builder.$base] && [llength [dict get $reference_names u_cmd_builder.$base]] == 1} \
      "register u_cmd_builder.$base is not in the resynthesized netlist"
    set reference_name [lindex [dict get $reference_names u_cmd_builder.$base] 0]
    set inst_name [string map {[ \\[ ] \\]} $reference_name]
    set master SDFHx${drive}_ASAP7_75t_$vt
  } else {
    set inst_name $prefix[string trim [regsub -all {[^A-Za-z0-9]+} $name _] _]
  }
  set inst [odb::dbInst_create $block [$db findMaster $master] $inst_name]
  require {$inst ne "NULL"} "cell $inst_name of $master could not be made"
  lappend new_cells $inst
  if {[string match SDF* $master]} {
    lappend flops $inst
  }
  foreach {match pin net} $pins {
    set net [string trim $net]
    if {$net eq "clk"} {
      lappend clock_pins [$inst findITerm $pin]
      continue
    }
    if {$net eq "rst_n"} {
      lappend reset_pins [$inst findITerm $pin]
      continue
    }
    if {[dict exists $d_pins $net]} {
      reconnect [dict get $d_pins $net] [patch_net $net]
      dict set gate_of $net $inst
    }
    set target [patch_net $net]
    join_net [$inst findITerm $pin] $target
  }
}
utl::report "Cells made: [llength $new_cells], of them [llength $flops] registers"

# One gate on each D net
# The old D net of each register must load exactly one new cell, and that
# cell must drive the register's D pin.
dict for {port d_pin} $d_pins {
  regsub {_patched} $port {} old_port
  set old [dict get $bound $old_port]
  set new_loads [lmap iterm [$old getITerms] {expr {[dict exists $start_cells [[$iterm getInst] getName]] ? [continue] : [$iterm getInst]}}]
  require {[llength $new_loads] == 1 && [lindex $new_loads 0] eq [dict get $gate_of $port]} \
    "[[$d_pin getInst] getName]: its old D net [$old getName] loads [llength $new_loads] new cells"
  utl::report "[[$d_pin getInst] getName]/D: [[lindex $new_loads 0] getName] ([[[lindex $new_loads 0] getMaster] getName]) on [$old getName]"
}

# Places
# The gates on the D nets stand beside their registers. Every other cell is
# drawn to its nets: to the nearest pin of a copy of a release signal, with
# that copy's pull, and to the mean of a new net's other pins. The pulls are
# repeated until the places settle, each place is kept in the free columns
# beside the partitions, and detailed placement then takes them to free
# sites. Clock, reset and scan pins join after this.
set core [$block getCoreArea]
set free_x {}
set west [$core xMin]
foreach partition [lsort -command {apply {{a b} {expr {[[$a getBBox] xMin] - [[$b getBBox] xMin]}}}} [instances_of tracker_sc]] {
  set box [$partition getBBox]
  if {[$box xMin] > $west} {
    lappend free_x [list $west [$box xMin]]
  }
  set west [expr {max($west, [$box xMax])}]
}
lappend free_x [list $west [$core xMax]]
set free_x [lsort -unique $free_x]
utl::report "Free columns: [join [lmap span $free_x {format {%.2f-%.2f} [ord::dbu_to_microns [lindex $span 0]] [ord::dbu_to_microns [lindex $span 1]]}] {, }] um"

proc into_free {x width} {
  set best ""
  foreach span $::free_x {
    lassign $span low high
    set inside [expr {min(max($x, $low), $high - $width)}]
    if {$best eq "" || abs($inside - $x) < abs($best - $x)} {
      set best $inside
    }
  }
  return $best
}

set new_inst [dict create]
foreach inst $new_cells {
  dict set new_inst $inst 1
}
set places [dict create]
set anchored [dict create]
dict for {port inst} $gate_of {
  dict set places $inst [pin_point [dict get $d_pins $port]]
  dict set anchored $inst 1
}
set movable [lmap inst $new_cells {expr {[dict exists $anchored $inst] ? [continue] : $inst}}]

proc pulls {inst} {
  lassign [dict get $::places $inst] x y
  set pulls {}
  foreach iterm [$inst getITerms] {
    set net [$iterm getNet]
    if {$net eq "NULL" || [[$iterm getMTerm] getSigType] ne "SIGNAL"} continue
    if {[dict exists $::net_pins $net]} {
      set best ""
      set best_distance 0
      set complement [regexp {^X(N)?OR2} [[$inst getMaster] getName]]
      foreach point [dict get $::net_pins $net] {
        if {[lindex $point 3] && !$complement} continue
        set distance [expr {abs([lindex $point 0] - $x) + abs([lindex $point 1] - $y)}]
        if {$best eq "" || $distance < $best_distance} {
          set best $point
          set best_distance $distance
        }
      }
      lappend pulls [lrange $best 0 2]
    } else {
      set sum_x 0.0
      set sum_y 0.0
      set count 0
      foreach other [$net getITerms] {
        set other_inst [$other getInst]
        if {$other_inst eq $inst} continue
        if {[dict exists $::places $other_inst]} {
          lassign [dict get $::places $other_inst] other_x other_y
        } else {
          lassign [pin_point $other] other_x other_y
        }
        set sum_x [expr {$sum_x + $other_x}]
        set sum_y [expr {$sum_y + $other_y}]
        incr count
      }
      if {$count > 0} {
        lappend pulls [list [expr {$sum_x / $count}] [expr {$sum_y / $count}] 1.0]
      }
    }
  }
  return $pulls
}

# Start from the mean of the release's pins on each cell's nets
foreach inst $movable {
  set sum_x 0.0
  set sum_y 0.0
  set count 0
  foreach iterm [$inst getITerms] {
    set net [$iterm getNet]
    if {$net eq "NULL" || ![dict exists $net_pins $net]} continue
    foreach point [dict get $net_pins $net] {
      set sum_x [expr {$sum_x + [lindex $point 0]}]
      set sum_y [expr {$sum_y + [lindex $point 1]}]
      incr count
    }
  }
  if {$count == 0} {
    dict set places $inst [list [expr {([$core xMin] + [$core xMax]) / 2.0}] [expr {([$core yMin] + [$core yMax]) / 2.0}]]
  } else {
    dict set places $inst [list [into_free [expr {$sum_x / $count}] 0] [expr {$sum_y / $count}]]
  }
}
for {set round 0} {$round < 60} {incr round} {
  foreach inst $movable {
    set sum_x 0.0
    set sum_y 0.0
    set sum_weight 0.0
    foreach pull [pulls $inst] {
      lassign $pull x y weight
      set sum_x [expr {$sum_x + $weight * $x}]
      set sum_y [expr {$sum_y + $weight * $y}]
      set sum_weight [expr {$sum_weight + $weight}]
    }
    if {$sum_weight == 0} continue
    set width [[$inst getMaster] getWidth]
    dict set places $inst [list [into_free [expr {$sum_x / $sum_weight}] $width] [expr {$sum_y / $sum_weight}]]
  }
}
dict for {inst point} $places {
  lassign $point x y
  set width [[$inst getMaster] getWidth]
  $inst setLocation [expr {int([into_free $x $width])}] [expr {int($y)}]
  $inst setPlacementStatus PLACED
}
detailed_placement
check_placement -verbose

# Clock, reset and scan enable
# Each pin takes the nearest net of its kind: a leaf of gclk_top's tree, a
# net of the reset tree that carries rst_top_n itself, or a leaf of the
# scan enable tree with room under its fanout.
proc nearest_net {iterm nets {accept {}}} {
  lassign [pin_point $iterm] x y
  set best ""
  set best_distance 0
  foreach net $nets {
    if {$accept ne "" && ![{*}$accept $net]} continue
    foreach other [$net getITerms] {
      if {[dict exists $::new_inst [$other getInst]]} continue
      lassign [pin_point $other] other_x other_y
      set distance [expr {abs($other_x - $x) + abs($other_y - $y)}]
      if {$best eq "" || $distance < $best_distance} {
        set best $net
        set best_distance $distance
      }
    }
  }
  require {$best ne ""} "no net for [[$iterm getInst] getName]/[[$iterm getMTerm] getName]"
  return $best
}

proc tree_nets {root {polarity 1} {wanted 1}} {
  set found {}
  set nets [list [list $root $polarity]]
  while {[llength $nets] > 0} {
    lassign [lindex $nets 0] net level
    set nets [lrange $nets 1 end]
    if {$level == $wanted} {
      lappend found $net
    }
    foreach iterm [$net getITerms] {
      if {![$iterm isInputSignal]} continue
      set master [[[$iterm getInst] getMaster] getName]
      set output [[$iterm getInst] findITerm Y]
      if {$output eq "NULL" || [$output getNet] eq "NULL"} continue
      if {[regexp {^(BUF|HB)} $master]} {
        lappend nets [list [$output getNet] $level]
      } elseif {[regexp {^(INV|CKINV)} $master]} {
        lappend nets [list [$output getNet] [expr {1 - $level}]]
      }
    }
  }
  return $found
}

# Each new pin on a release signal takes the copy of it whose pins lie
# nearest. An XOR or XNOR that takes an odd number of inverted copies turns
# into its complement, which keeps its function.
set moved_pins 0
set turned 0
foreach inst $new_cells {
  set complement [regexp {^X(N)?OR2} [[$inst getMaster] getName]]
  set flips 0
  foreach iterm [$inst getITerms] {
    set net [$iterm getNet]
    if {$net eq "NULL" || ![dict exists $equivalents $net]} continue
    set copies [dict get $equivalents $net]
    set usable [dict keys [dict filter $copies script {copy parity} {expr {$complement || $parity == 0}}]]
    if {[llength $usable] < 2} continue
    set nearest [nearest_net $iterm $usable]
    if {$nearest ne $net} {
      $iterm disconnect
      join_net $iterm $nearest
      incr moved_pins
      incr flips [dict get $copies $nearest]
    }
  }
  if {$flips % 2} {
    set name [[$inst getMaster] getName]
    set other [expr {[string match XNOR* $name] ? [string map {XNOR XOR} $name] : [string map {XOR XNOR} $name]}]
    $inst swapMaster [$db findMaster $other]
    incr turned
  }
}
utl::report "Patch pins moved to a nearer copy of their signal: $moved_pins, cells turned into their complement: $turned"

set gate_top [$block findInst u_clock_trunk.u_gate_top.u_icg]
require {$gate_top ne "NULL"} "no gclk_top gate"
set clock_leaves {}
foreach net [tree_nets [[$gate_top findITerm GCLK] getNet]] {
  foreach iterm [$net getITerms] {
    if {[[$iterm getMTerm] getName] eq "CLK" && [string match SDF* [[[$iterm getInst] getMaster] getName]]} {
      lappend clock_leaves $net
      break
    }
  }
}
require {[llength $clock_leaves] > 0} "gclk_top's tree has no leaves"
foreach iterm $clock_pins {
  set net [nearest_net $iterm $clock_leaves]
  join_net $iterm $net
}

# The reset register holds QN, so its own net carries rst_top_n inverted.
set reset_nets [tree_nets [pin_net [register u_clock_trunk.rst_top_n] QN] 0 1]
require {[llength $reset_nets] > 0} "no net carries rst_top_n"
foreach iterm $reset_pins {
  set net [nearest_net $iterm $reset_nets]
  join_net $iterm $net
}

proc enable_room {net} {
  expr {[llength [$net getITerms]] <= $::scan_enable_fanout}
}
set enable_leaves [lmap inst [$block getInsts] {
  expr {[string match scan_enable_leaf* [$inst getName]] ? [[$inst findITerm Y] getNet] : [continue]}
}]
require {[llength $enable_leaves] > 0} "no scan enable leaves"
foreach flop $flops {
  set iterm [$flop findITerm SE]
  set net [nearest_net $iterm $enable_leaves enable_room]
  join_net $iterm $net
}

# Scan chain
# The new flops form one run, walked from flop to nearest flop, that goes
# into the gclk_top chain link where it adds the least wire. SDFH has QN
# alone, so each new stage inverts like the rest of the chain.
set chains {}
set channel [open $::env(CHAINS)]
while {[gets $channel line] >= 0} {
  set fields [regexp -all -inline {\S+} $line]
  if {[lindex $fields 0] eq "chain"} {
    lappend chains [lrange $fields 1 end]
  }
}
close $channel
set scan_chains_top [dict get $scan_groups gclk_top]
set top_chains [lmap chain $chains {expr {[lindex $chain 0] in $scan_chains_top ? $chain : [continue]}}]
require {[llength $top_chains] == [llength $scan_chains_top]} "chains $scan_chains_top not all in $::env(CHAINS)"

proc centre_of {inst} {
  set box [$inst getBBox]
  return [list [expr {([$box xMin] + [$box xMax]) / 2}] [expr {([$box yMin] + [$box yMax]) / 2}]]
}
proc distance {a b} {
  lassign [centre_of $a] ax ay
  lassign [centre_of $b] bx by
  return [expr {abs($ax - $bx) + abs($ay - $by)}]
}

set run [list [lindex [lsort -command {apply {{a b} {expr {[lindex [centre_of $a] 1] - [lindex [centre_of $b] 1]}}}} $flops] 0]]
set left [lrange [lsort -command {apply {{a b} {expr {[lindex [centre_of $a] 1] - [lindex [centre_of $b] 1]}}}} $flops] 1 end]
while {[llength $left] > 0} {
  set last [lindex $run end]
  set next [lindex [lsort -command [list apply {{last a b} {expr {[distance $last $a] - [distance $last $b]}}} $last] $left] 0]
  lappend run $next
  set left [lsearch -all -inline -not -exact $left $next]
}
set run_length 0
for {set index 1} {$index < [llength $run]} {incr index} {
  incr run_length [distance [lindex $run [expr {$index - 1}]] [lindex $run $index]]
}

# The next flop of a chain, past the buffers and inverter pairs that the
# repairs put on its links
proc next_on_chain {flop} {
  set nets [list [pin_net $flop QN]]
  while {[llength $nets] > 0} {
    set net [lindex $nets 0]
    set nets [lrange $nets 1 end]
    foreach iterm [$net getITerms] {
      if {![$iterm isInputSignal]} continue
      set inst [$iterm getInst]
      set master [[$inst getMaster] getName]
      if {[[$iterm getMTerm] getName] eq "SI" && [string match SDF* $master]} {
        return $inst
      }
      if {[regexp {^(BUF|HB|INV)} $master]} {
        lappend nets [[$inst findITerm Y] getNet]
      }
    }
  }
  return ""
}

set best ""
foreach chain $top_chains {
  lassign $chain number count first last
  set flop [$block findInst $first]
  require {$flop ne "NULL"} "chain $number starts at $first, which is missing"
  set walked 1
  while {[$flop getName] ne $last} {
    set next [next_on_chain $flop]
    require {$next ne ""} "chain $number breaks after [$flop getName]"
    foreach order [list $run [lreverse $run]] {
      set cost [expr {[distance $flop [lindex $order 0]] + [distance [lindex $order end] $next] - [distance $flop $next]}]
      if {$best eq "" || $cost < [lindex $best 0]} {
        set best [list $cost $number $flop $next $order]
      }
    }
    set flop $next
    incr walked
  }
  require {$walked == $count} "chain $number has $walked flops, its table $count"
}
lassign $best cost chain_number before after order
set previous [pin_net $after SI]
foreach flop $order {
  join_net [$flop findITerm SI] $previous
  set previous [pin_net $flop QN]
}
reconnect [$after findITerm SI] $previous
utl::report "Scan: [llength $order] flops into chain $chain_number between [$before getName] and [$after getName], [format %.1f [ord::dbu_to_microns [expr {$cost + $run_length}]]] um of added wire"

set chain_report [open $::env(OUT).chains w]
foreach chain $chains {
  lassign $chain number count first last
  if {$number == $chain_number} {
    incr count [llength $order]
  }
  puts $chain_report "chain $number $count $first $last"
}
close $chain_report

# Drivers of long new nets
# A new cell that drives a net across the die gets the larger drive of its
# kind before routing, since the repair would otherwise put a buffer behind
# it: the x2 cell from 50 um of net on, the x4 from 150 um, where the
# library has them. Cells without larger kinds keep their size.
proc net_span {net} {
  set xs {}
  set ys {}
  foreach iterm [$net getITerms] {
    lassign [pin_point $iterm] x y
    lappend xs $x
    lappend ys $y
  }
  return [expr {[tcl::mathfunc::max {*}$xs] - [tcl::mathfunc::min {*}$xs] + [tcl::mathfunc::max {*}$ys] - [tcl::mathfunc::min {*}$ys]}]
}
set resized 0
foreach inst $new_cells {
  if {![regexp {^([A-Z0-9]+)x(\d+)(f?)_ASAP7_75t_(\w+)$} [[$inst getMaster] getName] -> kind drive suffix vt]} continue
  set output [expr {[string match SDF* $kind] ? [$inst findITerm QN] : [$inst findITerm Y]}]
  if {$output eq "NULL" || [$output getNet] eq "NULL"} continue
  set span [ord::dbu_to_microns [expr {int([net_span [$output getNet]])}]]
  set wanted [expr {$span > 150 ? 4 : ($span > 50 ? 2 : 1)}]
  if {$wanted <= $drive} continue
  set larger ""
  for {set size $wanted} {$size > $drive && $larger eq ""} {incr size -1} {
    foreach name [list ${kind}x${size}_ASAP7_75t_$vt ${kind}x${size}f_ASAP7_75t_$vt] {
      if {$larger eq "" && [$db findMaster $name] ne "NULL"} {
        set larger [$db findMaster $name]
      }
    }
  }
  if {$larger ne ""} {
    $inst swapMaster $larger
    incr resized
  }
}
detailed_placement
check_placement -verbose
utl::report "Drivers of long new nets made larger: $resized"

# Every new pin is on a net, and no start cell lost a connection
foreach inst $new_cells {
  foreach iterm [$inst getITerms] {
    if {[[$iterm getMTerm] getSigType] in {POWER GROUND}} continue
    require {[$iterm getNet] ne "NULL"} "[$inst getName]/[[$iterm getMTerm] getName] is unconnected"
  }
}
global_connect

# Incremental routes
# Every net of the release that now reaches a new cell loses its wires and
# is routed again, with the new nets. That covers each net that gained or
# lost a pin: an old D net keeps its driver and gains the gate, and the
# chain link that gave up its SI pin takes the first new flop's.
set touched [dict create]
foreach net [$block getNets] {
  if {[$net getWire] eq "NULL"} continue
  foreach iterm [$net getITerms] {
    if {![dict exists $start_cells [[$iterm getInst] getName]]} {
      dict set touched [$net getName] $net
      break
    }
  }
}
set touched_file [open $::env(OUT).touched w]
foreach name [lsort [dict keys $touched]] {
  set net [dict get $touched $name]
  set wire [$net getWire]
  if {$wire ne "NULL"} {
    odb::dbWire_destroy $wire
  }
  puts $touched_file $name
}
close $touched_file
set unrouted 0
foreach net [$block getNets] {
  if {[$net getSigType] in {SIGNAL CLOCK} && [$net getWire] eq "NULL" && [llength [$net getITerms]] + [llength [$net getBTerms]] > 1} {
    incr unrouted
  }
}
utl::report "Nets rewired: [dict size $touched] of the release; nets without wires: $unrouted"
hold_long_nets $long_net_layers $long_net_span
tee -variable route_log {global_route -end_incremental -verbose}
set channel [open $::env(OUT).route.rpt w]
puts $channel $route_log
close $channel

# Timing on the global routes
estimate_parasitics -global_routing
set ::clock_tree_built 1
read_constraints $::env(SDC)
set summary $::env(OUT).summary.rpt
report_added_cells $start_cells $::env(OUT).added
report_mode_timing $summary $repair_corners
tee -file $::env(OUT).timing.rpt [list report_checks -path_delay min_max -through [get_pins lock_patch_*/Y] -group_path_count 20 -fields {fanout capacitance slew}]

write_db $::env(OUT).odb
write_def $::env(OUT).def
write_verilog $::env(OUT).v
write_guides $::env(OUT).guide

# The other nets keep their wires, so the incremental routes can end a few
# tracks over on edges that still have free tracks beside them, which the
# detailed router takes (GRT-9010). More than that stops the stage.
set overflow [route_overflow $route_log]
require {$overflow <= $eco_overflow_allowance} "global routes overflow by $overflow tracks"
if {$overflow > 0} {
  require {[regexp {GRT-9010[^\n]*all have free tracks} $route_log]} "global routes overflow by $overflow tracks where no track is free"
}
