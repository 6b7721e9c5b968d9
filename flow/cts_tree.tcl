# Clock tree at the slow and fast corners

set flow_dir $::env(FLOW_DIR)
source [file join [file dirname [info script]] libs.tcl]
read_db $flow_dir/4_stitch.odb
source [file join [file dirname [info script]] sdc_check.tcl]
set block [ord::get_db_block]

# Optimizer settings, as at placement
set_dont_use {*x1p*_ASAP7* *xp*_ASAP7* SDF* ICG* DFFHQx4* DFFLQx4* DFFLQN* DHL* DLL*}
source $::env(KIT_DIR)/setRC.tcl
set_routing_layers -signal $::env(MIN_ROUTING_LAYER)-$::env(MAX_ROUTING_LAYER) -clock M4-$::env(MAX_ROUTING_LAYER)

# Clock wires
# The kit's clock wire figure (51 ohm/um) is far above M5's, where the tree is routed.
set_wire_rc -clock -layer M5

# Scan links
unset_case_analysis [get_ports scan_en]
unset_case_analysis [get_ports test_mode]
estimate_parasitics -placement
repair_design

# Root clock gate
# Its output drives the whole gated tree's root buffer, which ICGx1 does with a slow edge.
set root_gate [$block findInst u_root_gate.u_cell]
$root_gate swapMaster [[ord::get_db] findMaster ICGx4_ASAP7_75t_L]

# Local clock gates to the leaves
# The tree builder gives each gated net a tree of its own and balances the gated branches against
# the rest coarsely, which left several hundred picoseconds of skew. So the tree is built for the
# flip-flops alone, each local gate's sinks moved onto the gate's own clock for the time being, and
# the gates come back at the leaves: a copy of a gate for each leaf that clocks any of its
# flip-flops. A gated flip-flop then lags its ungated neighbours by one gate delay.
set gate_of {}
set gates {}
set removed 0
foreach inst [$block getInsts] {
  if {![string match ICG* [[$inst getMaster] getName]] || [$inst getName] eq "u_root_gate.u_cell"} {
    continue
  }
  set root [[$inst findITerm CLK] getNet]
  set gated [[$inst findITerm GCLK] getNet]
  dict set gates [$inst getName] [list [[$inst findITerm ENA] getNet] [[$inst findITerm SE] getNet] [$gated getName]]
  foreach term [$gated getITerms] {
    if {[$term getIoType] ne "INPUT"} {
      continue
    }
    set sink [$term getInst]
    if {![string match SDFH* [[$sink getMaster] getName]]} {
      utl::error FLW 66 "[$inst getName] clocks [$sink getName], which is no flip-flop"
    }
    dict set gate_of [$sink getName] [$inst getName]
    $term disconnect
    $term connect $root
  }
  odb::dbInst_destroy $inst
  odb::dbNet_destroy $gated
  incr removed
}
utl::info FLW 67 "$removed local clock gates off the tree, [dict size $gate_of] gated flip-flops"

# SRAMs off the tree until it is built
set hung {}
foreach inst [$block getInsts] {
  if {[[$inst getMaster] isBlock]} {
    set clock_term [$inst findITerm clk]
    dict set hung $inst [list clk [$clock_term getNet]]
    $clock_term disconnect
  }
}

clock_tree_synthesis -root_buf $::env(CTS_BUFFER) -buf_list $::env(CTS_BUFFER) \
  -sink_clustering_enable -sink_clustering_size $::env(CTS_CLUSTER_SIZE) \
  -sink_clustering_max_diameter $::env(CTS_CLUSTER_DIAMETER_UM)

# Sinks beyond reach of their driver are reported after each step that changes what a leaf drives, and
# mended once the leaves are complete (flow/clock_leaves.tcl)
source [file join [file dirname [info script]] clock_leaves.tcl]
set leaf_reach $::env(CTS_LEAF_REACH_UM)
utl::info FLW 197 "tree builder: [clock_leaves::reach_summary $block $leaf_reach]"

# Flip-flops left on trunk nets
# The builder can hang a sink on a trunk net among the next level's buffers. In full-05 that flip-flop
# (u_ingress.i0_room[9]_reg) read 87.7 ps of clock-pin slew at TT against 60. Each such sink moves to
# the nearest leaf of its own tree.
set leaves {}
foreach net [$block getNets] {
  if {[regexp {^clknet_leaf_[0-9]+_(.+)$} [$net getName] -> tree] && [$net getFirstOutput] ne "NULL"} {
    dict lappend leaves $tree $net
  }
}
set moved_off_trunk {}
foreach net [$block getNets] {
  if {![regexp {^clknet_[0-9]+_[0-9_]+_(.+)$} [$net getName] -> tree] || ![dict exists $leaves $tree]} {
    continue
  }
  foreach term [$net getITerms] {
    set inst [$term getInst]
    if {[$term getIoType] ne "INPUT" || ![string match SDFH* [[$inst getMaster] getName]]} {
      continue
    }
    lassign [$inst getLocation] x y
    set best {}
    set best_distance {}
    foreach leaf [dict get $leaves $tree] {
      lassign [[[$leaf getFirstOutput] getInst] getLocation] leaf_x leaf_y
      set distance [expr {abs($leaf_x - $x) + abs($leaf_y - $y)}]
      if {$best eq "" || $distance < $best_distance} {
        set best $leaf
        set best_distance $distance
      }
    }
    $term disconnect
    $term connect $best
    lappend moved_off_trunk "[$inst getName] to [$best getName]"
  }
}
utl::info FLW 141 "[llength $moved_off_trunk] flip-flops moved from trunk nets to leaves: [join $moved_off_trunk {, }]"
utl::info FLW 197 "trunk sinks moved: [clock_leaves::reach_summary $block $leaf_reach]"

# Leaf nets of a clock net: buffers alone lead from them back to it
proc tree_root_reaches {net root} {
  for {set depth 0} {$depth < 64} {incr depth} {
    if {$net eq $root} {
      return 1
    }
    set driver [$net getFirstOutput]
    if {$driver eq "NULL"} {
      return 0
    }
    set master [[$driver getInst] getMaster]
    if {![string match BUF* [$master getName]]} {
      return 0
    }
    set net [[[$driver getInst] findITerm A] getNet]
    if {$net eq "NULL"} {
      return 0
    }
  }
  return 0
}

# Gate copies at the leaves
# A copy is sized for its sinks and for the spread of their wire. In full-02, copies sized by count alone
# drove up to 113.7 ps of clock-pin slew at TT, the worst an ICGx1 for four flip-flops over 31.9 x 14.6 um.
proc gate_master {sinks span_um} {
  set size [expr {$sinks <= 4 ? 1 : ($sinks <= 10 ? 2 : ($sinks <= 16 ? 3 : 4))}]
  set by_span [expr {$span_um <= 8 ? 1 : ($span_um <= 16 ? 2 : ($span_um <= 28 ? 3 : 4))}]
  return [[ord::get_db] findMaster ICGx[expr {max($size, $by_span)}]_ASAP7_75t_L]
}

proc leaf_groups {} {
  set groups {}
  dict for {flop gate} $::gate_of {
    set term [[$::block findInst $flop] findITerm CLK]
    dict lappend groups [list [[$term getNet] getName] $gate] $term
  }
  return $groups
}

# Gated flip-flops regrouped among nearby leaves
# The tree builder clusters flip-flops by place alone, so one gate's flip-flops spread over many
# leaves, and each leaf needs a copy of the gate. In the staging FIFO that gave 6,407 copies, in an
# area at 91% utilization where detailed routing stalled (runs/route-03.rst). A flip-flop moves to
# another leaf within reach that already clocks more of its gate's flip-flops, as long as that leaf
# has room, so that fewer copies serve the same gates (3,271 on the full-01 database, runs/cts-04.rst).
set groups [leaf_groups]
set reach [expr {$::env(CTS_REGROUP_UM) * [$block getDbUnitsPerMicron]}]
set sinks {}
set leaf_places {}
dict for {key terms} $groups {
  set leaf [lindex $key 0]
  if {[dict exists $sinks $leaf]} {
    continue
  }
  set net [$block findNet $leaf]
  set count 0
  foreach term [$net getITerms] {
    if {[$term isInputSignal]} {
      incr count
    }
  }
  dict set sinks $leaf $count
  dict set leaf_places $leaf [[[$net getFirstOutput] getInst] getLocation]
}

set by_gate {}
dict for {key terms} $groups {
  lassign $key leaf gate
  dict set by_gate $gate $leaf $terms
}

set moved 0
dict for {gate leaves} $by_gate {
  if {[dict size $leaves] < 2} {
    continue
  }
  set order [lsort -command [list apply {{leaves a b} {
    expr {[llength [dict get $leaves $a]] - [llength [dict get $leaves $b]]}
  }} $leaves] [dict keys $leaves]]
  foreach leaf $order {
    set terms [dict get $leaves $leaf]
    set remaining {}
    foreach term $terms {
      lassign [[$term getInst] getLocation] x y
      set best {}
      set best_count 0
      dict for {other other_terms} $leaves {
        set other_count [llength $other_terms]
        if {$other eq $leaf || $other_count < [llength $terms] || $other_count == 0} {
          continue
        }
        if {[dict get $sinks $other] >= $::env(CTS_REGROUP_CAPACITY)} {
          continue
        }
        lassign [dict get $leaf_places $other] other_x other_y
        if {abs($other_x - $x) + abs($other_y - $y) > $reach} {
          continue
        }
        if {$other_count > $best_count} {
          set best $other
          set best_count $other_count
        }
      }
      if {$best eq {}} {
        lappend remaining $term
        continue
      }
      $term disconnect
      $term connect [$block findNet $best]
      dict lappend leaves $best $term
      dict incr sinks $best
      dict incr sinks $leaf -1
      incr moved
    }
    dict set leaves $leaf $remaining
  }
}
utl::info FLW 70 "$moved gated flip-flops moved to leaves that clock more of their gate"
utl::info FLW 197 "regrouping: [clock_leaves::reach_summary $block $leaf_reach]"

# A group too many and too wide for the largest copy is split in two along its longer side. In full-05
# three ICGx4 copies, each for 26 flip-flops over 33 to 48 um, read up to 66.1 ps of clock-pin slew at TT
# against 60.
proc group_box {terms} {
  set xs {}
  set ys {}
  foreach term $terms {
    lassign [[$term getInst] getLocation] x y
    lappend xs $x
    lappend ys $y
  }
  return [list [tcl::mathfunc::min {*}$xs] [tcl::mathfunc::min {*}$ys] [tcl::mathfunc::max {*}$xs] [tcl::mathfunc::max {*}$ys]]
}

set groups [leaf_groups]
set copies {}
set split 0
set units [$block getDbUnitsPerMicron]
dict for {key terms} $groups {
  lassign $key leaf_name gate
  lassign [dict get $gates $gate] enable test_enable gated_name
  lassign [group_box $terms] x_low y_low x_high y_high
  set span_um [expr {double($x_high - $x_low + $y_high - $y_low) / $units}]
  set parts [list $terms]
  if {[llength $terms] > 16 && $span_um > 28} {
    set axis [expr {$x_high - $x_low >= $y_high - $y_low ? 0 : 1}]
    set sorted [lsort -command [list apply {{axis a b} {
      expr {[lindex [[$a getInst] getLocation] $axis] - [lindex [[$b getInst] getLocation] $axis]}
    }} $axis] $terms]
    set half [expr {[llength $sorted] / 2}]
    set parts [list [lrange $sorted 0 [expr {$half - 1}]] [lrange $sorted $half end]]
    incr split
  }
  foreach part $parts {
    dict incr copies $gate
    set index [dict get $copies $gate]
    lassign [group_box $part] x_low y_low x_high y_high
    set span_um [expr {double($x_high - $x_low + $y_high - $y_low) / $units}]
    set copy [odb::dbInst_create $block [gate_master [llength $part] $span_um] "${gate}_leaf$index"]
    [$copy findITerm CLK] connect [$block findNet $leaf_name]
    [$copy findITerm ENA] connect $enable
    [$copy findITerm SE] connect $test_enable
    set gated [odb::dbNet_create $block "${gated_name}_leaf$index"]
    $gated setSigType CLOCK
    [$copy findITerm GCLK] connect $gated
    foreach term $part {
      $term disconnect
      $term connect $gated
    }
    $copy setLocation [expr {($x_low + $x_high) / 2}] [expr {($y_low + $y_high) / 2}]
    $copy setPlacementStatus PLACED
  }
}
utl::info FLW 68 "[tcl::mathop::+ {*}[dict values $copies]] gate copies at the leaves for [dict size $copies] gates, $split groups split"
utl::info FLW 197 "gate copies: [clock_leaves::reach_summary $block $leaf_reach]"

# SRAM clocks at the leaf level
# Each SRAM gets a buffer of its own beside the leaf buffer nearest its clock pin, fed from the same
# net, so that it is clocked with the flip-flops around it without loading their leaf.
set leaves {}
foreach inst [$block getInsts] {
  if {![string match SDFH* [[$inst getMaster] getName]]} {
    continue
  }
  set leaf [[$inst findITerm CLK] getNet]
  set driver [$leaf getFirstOutput]
  if {$driver eq "NULL" || ![string match BUF* [[[$driver getInst] getMaster] getName]]} {
    continue
  }
  if {![dict exists $leaves [$leaf getName]]} {
    dict set leaves [$leaf getName] [[$driver getInst] getLocation]
  }
}

set buffer_master [[ord::get_db] findMaster $::env(CTS_BUFFER)]
set sram_buffers 0
dict for {inst entry} $hung {
  lassign $entry pin root
  set box [[$inst findITerm $pin] getBBox]
  set pin_x [$box xCenter]
  set pin_y [$box yCenter]
  set best {}
  set best_distance {}
  dict for {name location} $leaves {
    lassign $location x y
    set distance [expr {abs($x - $pin_x) + abs($y - $pin_y)}]
    if {$best_distance ne {} && $distance >= $best_distance} {
      continue
    }
    set net [$block findNet $name]
    if {[tree_root_reaches $net $root]} {
      set best $net
      set best_distance $distance
    }
  }
  if {$best eq {}} {
    utl::error FLW 61 "no leaf of [$root getName] for [$inst getName]"
  }
  set parent [[[[$best getFirstOutput] getInst] findITerm A] getNet]
  set name [string map {. _} [$inst getName]]
  set sram_buffer [odb::dbInst_create $block $buffer_master clkbuf_sram_$name]
  set sram_net [odb::dbNet_create $block clknet_sram_$name]
  $sram_net setSigType CLOCK
  [$sram_buffer findITerm A] connect $parent
  [$sram_buffer findITerm Y] connect $sram_net
  [$inst findITerm clk] connect $sram_net
  $sram_buffer setLocation {*}[[[$best getFirstOutput] getInst] getLocation]
  $sram_buffer setPlacementStatus PLACED
  incr sram_buffers
}
utl::info FLW 62 "$sram_buffers SRAMs buffered beside their leaves"
utl::info FLW 197 "SRAM buffers: [clock_leaves::reach_summary $block $leaf_reach]"

# Leaves mended to the clock-pin slew at SS (flow/clock_leaves.tcl), ahead of the scan order by leaf
set_propagated_clock [all_clocks]
utl::info FLW 198 "tree: leaves [clock_leaves::mend $block split $::env(CLOCK_PIN_SLEW_PS) $leaf_reach $::env(CTS_LEAF_ROUNDS)]"

# Scan chains ordered by clock leaf
# The stitcher orders each chain by location before the tree exists, and neighbours in a chain that hang
# on different leaves need hold buffers on their scan link. Each chain's flip-flops are grouped here by
# leaf (a gate copy counts as its leaf), in the order in which the chain first reaches each leaf, and its
# last flip-flop, which reset clears, stays last. On the full-01 database this took the hold misses at SI
# from 1,152 to 210 (runs/cts-05.rst). The chain file for the flush check is written again.
proc leaf_of {inst} {
  set net [[$inst findITerm CLK] getNet]
  set driver [$net getFirstOutput]
  if {$driver ne "NULL" && [string match ICG* [[[$driver getInst] getMaster] getName]]} {
    set net [[[$driver getInst] findITerm CLK] getNet]
  }
  return [$net getName]
}

set channel [open $flow_dir/scan_chains_placed.txt r]
set chain_lines [split [string trim [read $channel]] "\n"]
close $channel
set relinked 0
set ordered_lines {}
foreach line $chain_lines {
  set words [split $line " "]
  set flops {}
  foreach name [lrange $words 1 end] {
    set inst [$block findInst $name]
    if {$inst eq "NULL"} {
      utl::error FLW 76 "scan chain [lindex $words 0]: no flip-flop $name"
    }
    lappend flops $inst
  }
  set by_leaf {}
  foreach inst [lrange $flops 0 end-1] {
    dict lappend by_leaf [leaf_of $inst] $inst
  }
  set order [concat {*}[dict values $by_leaf] [list [lindex $flops end]]]
  set previous [[[lindex $flops 0] findITerm SI] getNet]
  foreach inst $order {
    set scan_input [$inst findITerm SI]
    if {[$scan_input getNet] ne $previous} {
      $scan_input disconnect
      $scan_input connect $previous
      incr relinked
    }
    set previous [[$inst findITerm QN] getNet]
  }
  if {$previous ne [[[lindex $flops end] findITerm QN] getNet]} {
    utl::error FLW 77 "scan chain [lindex $words 0] no longer ends on its last flip-flop"
  }
  lappend ordered_lines "[lindex $words 0] [join [lmap inst $order {$inst getName}] { }]"
}
set channel [open $flow_dir/scan_chains.txt w]
puts $channel [join $ordered_lines "\n"]
close $channel
utl::info FLW 78 "scan chains ordered by clock leaf: $relinked scan inputs linked anew"

# Test-enable tree
# Built once every gate copy exists; the legalization below places its buffers (flow/test_enable_tree.tcl).
source [file join [file dirname [info script]] test_enable_tree.tcl]
utl::info FLW 95 "tree: scan_en [test_enable_tree::build $block scan_en]"

# Free-running branch balanced to the gated tree
# The tree builder balances the free-running registers against the root gate's clock pin only, not
# against the tree below the gate. Buffers ahead of the free branch's trunk close the difference of
# the mean arrivals at the slow corner (flow/clock_branches.tcl).
source [file join [file dirname [info script]] clock_branches.tcl]
set_propagated_clock [all_clocks]
estimate_parasitics -placement
set balance [clock_branches::balance $block tree $::env(CTS_BUFFER) $::env(CTS_BALANCE_STEP_PS)]
detailed_placement
check_placement -verbose
estimate_parasitics -placement
utl::info FLW 60 "tree: [clock_branches::describe $block $balance]"

# Port registers to the mean arrival
source [file join [file dirname [info script]] port_clocks.tcl]
utl::info FLW 79 "tree: [port_clocks::describe $block]"
utl::info FLW 79 "tree: [port_clocks::trim $block tree $::env(CTS_BUFFER) $::env(CTS_BALANCE_STEP_PS)]"
detailed_placement
check_placement -verbose
utl::info FLW 197 "port registers: [clock_leaves::reach_summary $block $leaf_reach]"
# The port registers' gate moves change what a leaf drives, so the leaves are judged again
utl::info FLW 198 "tree: leaves after the port registers [clock_leaves::mend $block split_port $::env(CLOCK_PIN_SLEW_PS) $leaf_reach $::env(CTS_LEAF_ROUNDS)]"
estimate_parasitics -placement
utl::info FLW 79 "tree: [port_clocks::describe $block]"
write_db $flow_dir/5_0_tree.odb

# Tree figures on the clocks as first read
# Port budgets still count from an ideal clock here, so only paths between registers are counted.
set_propagated_clock [all_clocks]
unset_input_delay [all_inputs]
unset_output_delay [all_outputs]
estimate_parasitics -placement
report_clock_latency > $flow_dir/reports/tree_latency.txt
report_clock_skew >> $flow_dir/reports/tree_latency.txt
set hold_endpoints {}
foreach path_end [find_timing_paths -path_delay min -group_path_count 100000 -endpoint_path_count 1 -slack_max 0] {
  set pin [get_full_name [$path_end pin]]
  set kind [lindex [split $pin /] end]
  if {[string match *u_macro* $pin]} {
    set kind sram_[regsub {\[.*} $kind {}]
  }
  dict incr hold_endpoints $kind
}
utl::info FLW 64 "tree: hold misses by pin $hold_endpoints"
