# Post-route leaf split, the leaf stage of flow/flow.mk at 2a8c93c (LEAF=1, off by default there)
#
# Retired: the tree stage now splits leaves to the clock-pin slew before any repair (flow/clock_leaves.tcl),
# and the final stage fails on a register clock pin over the limit at TT (flow/clock_slew.tcl). Neither the
# build nor CI runs this file. At 2a8c93c it ran from flow/leaf.sh (also here) between the eco and trim
# stages; its copies, fed from the leaf driver's input net after the ECO's hold repair, clocked their sinks
# earlier than the leaf did, and on full-13 hold at FF fell to -20.1 ps (runs/full-13.rst).
#
# Clock leaves split where a register's clock pin is slower than the specification's slew
# The tree builder clusters sinks by place, and the regrouping of gated flip-flops and the gate copies
# then change what a leaf drives, so a leaf can end with a few sinks far from its buffer. On the routed
# wires at TT such a leaf's far pins read over the 60 ps limit (full-13: clknet_leaf_1098_clk, a BUFx12
# at x = 128.6 um with four flip-flops at x = 84 um, 76.0 ps). For each leaf net with a pin over the
# limit, the sinks nearer to the slow pins' centre than to the driver move to a copy of the driver (a
# buffer, or a clock-gate copy with the same enable and test-enable) placed at their centre, fed from
# the driver's own input net. Only the new cells are legalized; the changed nets and the nets of the
# cells beside them are routed globally here, and flow/eco_route.tcl routes them in detail with every
# other wire kept.

set flow_dir $::env(FLOW_DIR)
set_thread_count $::env(FLOW_THREADS)
set lib_dir $::env(PLATFORM_DIR)/lib/NLDM
foreach vt $::env(PLACE_VT) {
  read_liberty $lib_dir/asap7sc7p5t_AO_${vt}VT_TT_nldm_211120.lib.gz
  read_liberty $lib_dir/asap7sc7p5t_INVBUF_${vt}VT_TT_nldm_220122.lib.gz
  read_liberty $lib_dir/asap7sc7p5t_OA_${vt}VT_TT_nldm_211120.lib.gz
  read_liberty $lib_dir/asap7sc7p5t_SIMPLE_${vt}VT_TT_nldm_211120.lib.gz
  read_liberty $lib_dir/asap7sc7p5t_SEQ_${vt}VT_TT_nldm_220123.lib
}
foreach macro $::env(MACROS) {
  read_liberty $lib_dir/$macro.lib
}
read_db $::env(LEAF_INPUT)
set ::clock_tree_built 1
source [file join [file dirname [info script]] sdc_check.tcl]
set_propagated_clock [all_clocks]
read_spef $::env(LEAF_SPEF)
source [file join [file dirname [info script]] sdc_check.tcl]
set_propagated_clock [all_clocks]
source $::env(KIT_DIR)/setRC.tcl
set_routing_layers -signal $::env(MIN_ROUTING_LAYER)-$::env(MAX_ROUTING_LAYER) -clock M4-$::env(MAX_ROUTING_LAYER)
set block [ord::get_db_block]
set limit $::env(CLOCK_PIN_SLEW_PS)

# Register clock pins over the limit, by the net that drives them
# STA's registers are the flip-flops and the SRAMs; a clock gate's own clock pin is not among them and is
# not looked at here.
set slow_nets {}
set checked 0
foreach pin [all_registers -clock_pins] {
  set slew [get_property $pin slew_max]
  incr checked
  if {$slew <= $limit} {
    continue
  }
  set term [sta::sta_to_db_pin $pin]
  if {[$term getNet] eq "NULL"} {
    utl::error FLW 180 "clock pin [get_full_name $pin] is on no net"
  }
  dict lappend slow_nets [[$term getNet] getName] [list $term $slew]
}
utl::info FLW 181 "leaf: $checked register clock pins, [dict size $slow_nets] leaf nets with register clock pins over $limit ps at TT"
if {[dict size $slow_nets] == 0} {
  utl::info FLW 186 "leaf: nothing to split, no global-route database written"
  exit
}

remove_fillers
global_route -start_incremental
set new_cells {}
set changed_nets {}
set index 0
dict for {net_name slow_terms} $slow_nets {
  set net [$block findNet $net_name]
  set driver [$net getFirstOutput]
  if {$driver eq "NULL"} {
    utl::error FLW 182 "leaf net $net_name has no driver"
  }
  set driver_inst [$driver getInst]
  lassign [$driver getAvgXY] found dx dy
  # Centre of the slow pins
  set sx 0
  set sy 0
  foreach entry $slow_terms {
    lassign [[lindex $entry 0] getAvgXY] found x y
    set sx [expr {$sx + $x}]
    set sy [expr {$sy + $y}]
  }
  set sx [expr {$sx / double([llength $slow_terms])}]
  set sy [expr {$sy / double([llength $slow_terms])}]
  # Sinks nearer the slow pins' centre than the driver move
  set moving {}
  foreach term [$net getITerms] {
    if {$term eq $driver} {
      continue
    }
    lassign [$term getAvgXY] found x y
    if {abs($x - $sx) + abs($y - $sy) < abs($x - $dx) + abs($y - $dy)} {
      lappend moving $term
    }
  }
  if {[llength $moving] == 0 || [llength $moving] == [llength [$net getITerms]] - 1} {
    utl::error FLW 183 "leaf net $net_name: no split between its driver and its slow pins"
  }
  set xs {}
  set ys {}
  foreach term $moving {
    lassign [$term getAvgXY] found x y
    lappend xs $x
    lappend ys $y
  }
  set sinks_before [expr {[llength [$net getITerms]] - 1}]
  set master [$driver_inst getMaster]
  set copy [odb::dbInst_create $block $master leafsplit_$index]
  set copy_net [odb::dbNet_create $block leafsplit_net$index]
  $copy_net setSigType CLOCK
  # Every input of the copy on the driver's own nets (a buffer's input, or a gate's clock, enable and
  # test-enable)
  foreach term [$driver_inst getITerms] {
    if {[$term getIoType] eq "INPUT" && [$term getSigType] ni {POWER GROUND} && [$term getNet] ne "NULL"} {
      [$copy findITerm [[$term getMTerm] getName]] connect [$term getNet]
      dict set changed_nets [[$term getNet] getName] 1
    }
  }
  [$copy findITerm [[$driver getMTerm] getName]] connect $copy_net
  foreach term $moving {
    $term disconnect
    $term connect $copy_net
  }
  set box [$copy getBBox]
  set x [expr {round(([tcl::mathfunc::max {*}$xs] + [tcl::mathfunc::min {*}$xs] - [$box getDX]) / 2.0)}]
  set y [expr {round(([tcl::mathfunc::max {*}$ys] + [tcl::mathfunc::min {*}$ys] - [$box getDY]) / 2.0)}]
  $copy setLocation $x $y
  $copy setPlacementStatus PLACED
  lappend new_cells $copy
  dict set changed_nets $net_name 1
  dict set changed_nets [$copy_net getName] 1
  set slews {}
  foreach entry $slow_terms {
    lappend slews [format %.1f [lindex $entry 1]]
  }
  utl::info FLW 184 "leaf: $net_name ([$master getName] [$driver_inst getName]) gives [llength $moving] of $sinks_before sinks to leafsplit_$index at ([expr {$x / 1000.0}], [expr {$y / 1000.0}]) um; slow pins [join $slews {, }] ps"
  incr index
}

# Legalize the new cells only
set locked {}
foreach inst [$block getInsts] {
  if {[$inst getPlacementStatus] eq "PLACED" && [lsearch -exact $new_cells $inst] < 0} {
    $inst setPlacementStatus LOCKED
    lappend locked $inst
  }
}
detailed_placement
foreach inst $locked {
  $inst setPlacementStatus PLACED
}
check_placement -verbose

# Wires of the changed nets and of every net on a cell within a micron of a new cell, in its row or the
# rows beside it, as in flow/eco.tcl
set reach [$block getDbUnitsPerMicron]
foreach copy $new_cells {
  set box [$copy getBBox]
  set height [expr {[$box yMax] - [$box yMin]}]
  foreach inst [$block getInsts] {
    set other [$inst getBBox]
    if {[$other xMax] < [$box xMin] - $reach || [$other xMin] > [$box xMax] + $reach
        || [$other yMax] < [$box yMin] - $height || [$other yMin] > [$box yMax] + $height} {
      continue
    }
    foreach term [$inst getITerms] {
      set net [$term getNet]
      if {$net ne "NULL" && ![$net isSpecial] && [$net getSigType] ni {POWER GROUND}} {
        dict set changed_nets [$net getName] 1
      }
    }
  }
}
set cleared 0
dict for {name flag} $changed_nets {
  set wire [[$block findNet $name] getWire]
  if {$wire ne "NULL"} {
    odb::dbWire_destroy $wire
    incr cleared
  }
}
global_route -end_incremental
utl::info FLW 185 "leaf: [llength $new_cells] leaf copies, $cleared nets to route again"
write_db $::env(LEAF_GLOBAL_ROUTE)
