# Clock leaves held to the specification's clock-pin slew
# The specification builds the tree to meet 60 ps of clock-pin slew at SS, which covers the 60 ps limit at
# TT. Every step of the tree stage that changes what a leaf drives can leave a sink far from its driver:
# the builder's clusters, the move of trunk sinks to a leaf, the regrouping of gated flip-flops, the gate
# copies and the port registers' gate moves. So the tree stage reports the sinks beyond reach after each
# step, and at its end mends every leaf with a clock pin over the limit at SS or a sink beyond reach: the
# far sinks move to a copy of the leaf's driver at their centre, fed from the driver's own input nets, so
# that they stay at the leaf's depth in the tree. The clock pins judged are the registers' (flip-flops and
# SRAMs) and the clock gates'. Hold is repaired after this, in the clock tree stage's repair and later.
#
# Slew is judged on placement estimates with the kit's own clock wire figure (setRC.tcl), not the M5
# figure by which the tree stage times its insertion delay: a leaf's wires are routed on the low layers
# at its sinks, and a short net's slew is set by them.

namespace eval clock_leaves {

  # Clock pins judged, as dbITerms: register and SRAM clock pins and clock-gate clock pins
  proc judged_terms {block} {
    set terms {}
    foreach inst [$block getInsts] {
      set master [$inst getMaster]
      set name [$master getName]
      if {[string match SDFH* $name] || [string match DFF* $name] || [string match ICG* $name]} {
        lappend terms [$inst findITerm CLK]
      } elseif {[$master isBlock]} {
        lappend terms [$inst findITerm clk]
      }
    }
    return $terms
  }

  proc sta_pin {term} {
    set name "[[$term getInst] getName]/[[$term getMTerm] getName]"
    set pin [get_pins -quiet [string map {\\ {} [ \\[ ] \\]} $name]]
    if {$pin eq ""} {
      utl::error FLW 190 "clock pin $name is not found in the timing graph"
    }
    return $pin
  }

  # Manhattan distance in um from a net's driving pin to a sink pin
  proc distance_um {block driver term} {
    lassign [$driver getAvgXY] found dx dy
    lassign [$term getAvgXY] found x y
    return [expr {double(abs($x - $dx) + abs($y - $dy)) / [$block getDbUnitsPerMicron]}]
  }

  # The driving instance term of a net, where a buffer or a clock gate drives it; else {}
  proc leaf_driver {net} {
    set driver [$net getFirstOutput]
    if {$driver eq "NULL"} {
      return {}
    }
    set master [[[$driver getInst] getMaster] getName]
    if {![string match BUF* $master] && ![string match ICG* $master]} {
      return {}
    }
    return $driver
  }

  # Sinks beyond reach of their driver: "COUNT sinks beyond REACH um, worst D um at PIN"
  proc reach_summary {block reach_um} {
    set count 0
    set worst 0.0
    set worst_pin {}
    foreach term [judged_terms $block] {
      set net [$term getNet]
      if {$net eq "NULL"} {
        continue
      }
      set driver [leaf_driver $net]
      if {$driver eq {}} {
        continue
      }
      set distance [distance_um $block $driver $term]
      if {$distance > $reach_um} {
        incr count
      }
      if {$distance > $worst} {
        set worst $distance
        set worst_pin "[[$term getInst] getName]/[[$term getMTerm] getName]"
      }
    }
    return "$count clock pins beyond $reach_um um of their driver, farthest [format %.1f $worst] um at $worst_pin"
  }

  # Clock pins over the slew limit or beyond reach, by net: net name -> list of {term slew_ps distance_um}
  # Also returns the worst slew and its pin, and the pins with no driver to split.
  proc offenders {block limit_ps reach_um} {
    set found {}
    set worst 0.0
    set worst_pin {}
    set unsplittable {}
    foreach term [judged_terms $block] {
      set net [$term getNet]
      if {$net eq "NULL"} {
        utl::error FLW 191 "clock pin [[$term getInst] getName] is on no net"
      }
      set pin [sta_pin $term]
      set slew [get_property $pin slew_max]
      if {$slew eq "" || ![string is double $slew]} {
        utl::error FLW 192 "no slew at [get_full_name $pin]"
      }
      if {$slew > $worst} {
        set worst $slew
        set worst_pin [get_full_name $pin]
      }
      set driver [leaf_driver $net]
      set distance [expr {$driver eq {} ? 0.0 : [distance_um $block $driver $term]}]
      if {$slew <= $limit_ps && $distance <= $reach_um} {
        continue
      }
      if {$driver eq {}} {
        lappend unsplittable "[get_full_name $pin] ([format %.1f $slew] ps)"
        continue
      }
      dict lappend found [$net getName] [list $term $slew $distance]
    }
    return [list $found $worst $worst_pin $unsplittable]
  }

  proc box_centre {terms} {
    set xs {}
    set ys {}
    foreach term $terms {
      lassign [$term getAvgXY] found x y
      lappend xs $x
      lappend ys $y
    }
    return [list [expr {([tcl::mathfunc::min {*}$xs] + [tcl::mathfunc::max {*}$xs]) / 2}] \
      [expr {([tcl::mathfunc::min {*}$ys] + [tcl::mathfunc::max {*}$ys]) / 2}]]
  }

  # Split one net: the sinks nearer the offending pins' centre than the driver move to a copy of the
  # driver at their centre, fed from the driver's own input nets. Where every sink is nearer that centre,
  # the driver itself moves to the sinks' centre; where none is, the half of the sinks farther from the
  # driver along the sinks' longer side moves. Returns a line for the log.
  proc split {block net_name entries tag index} {
    set net [$block findNet $net_name]
    set driver [leaf_driver $net]
    set driver_inst [$driver getInst]
    lassign [$driver getAvgXY] found dx dy
    set sinks {}
    foreach term [$net getITerms] {
      if {[$term getIoType] eq "INPUT"} {
        lappend sinks $term
      }
    }
    set sx 0.0
    set sy 0.0
    foreach entry $entries {
      lassign [[lindex $entry 0] getAvgXY] found x y
      set sx [expr {$sx + $x}]
      set sy [expr {$sy + $y}]
    }
    set sx [expr {$sx / [llength $entries]}]
    set sy [expr {$sy / [llength $entries]}]
    set moving {}
    foreach term $sinks {
      lassign [$term getAvgXY] found x y
      if {abs($x - $sx) + abs($y - $sy) < abs($x - $dx) + abs($y - $dy)} {
        lappend moving $term
      }
    }
    set worst [tcl::mathfunc::max {*}[lmap entry $entries {lindex $entry 1}]]
    set far [tcl::mathfunc::max {*}[lmap entry $entries {lindex $entry 2}]]
    set what "[llength $entries] pins up to [format %.1f $worst] ps and [format %.1f $far] um"
    if {[llength $sinks] < 2 || [llength $moving] == [llength $sinks]} {
      lassign [box_centre $sinks] x y
      set box [$driver_inst getBBox]
      $driver_inst setLocation [expr {round($x - [$box getDX] / 2.0)}] [expr {round($y - [$box getDY] / 2.0)}]
      $driver_inst setPlacementStatus PLACED
      return "$net_name: $what; driver [$driver_inst getName] moved to its [llength $sinks] sinks' centre"
    }
    if {[llength $moving] == 0} {
      set xs [lmap term $sinks {lindex [$term getAvgXY] 1}]
      set ys [lmap term $sinks {lindex [$term getAvgXY] 2}]
      set axis [expr {[tcl::mathfunc::max {*}$xs] - [tcl::mathfunc::min {*}$xs] >= [tcl::mathfunc::max {*}$ys] - [tcl::mathfunc::min {*}$ys] ? 1 : 2}]
      set reference [expr {$axis == 1 ? $dx : $dy}]
      set sorted [lsort -real -decreasing -index 0 [lmap term $sinks {
        list [expr {abs([lindex [$term getAvgXY] $axis] - $reference)}] $term
      }]]
      set moving [lmap pair [lrange $sorted 0 [expr {[llength $sorted] / 2 - 1}]] {lindex $pair 1}]
    }
    set master [$driver_inst getMaster]
    set kind [expr {[string match ICG* [$master getName]] ? "clkgate" : "clkbuf"}]
    set copy [odb::dbInst_create $block $master "${kind}_${tag}_$index"]
    set copy_net [odb::dbNet_create $block "clknet_${tag}_$index"]
    $copy_net setSigType CLOCK
    foreach term [$driver_inst getITerms] {
      if {[$term getIoType] eq "INPUT" && [$term getSigType] ni {POWER GROUND} && [$term getNet] ne "NULL"} {
        [$copy findITerm [[$term getMTerm] getName]] connect [$term getNet]
      }
    }
    [$copy findITerm [[$driver getMTerm] getName]] connect $copy_net
    foreach term $moving {
      $term disconnect
      $term connect $copy_net
    }
    lassign [box_centre $moving] x y
    set box [$copy getBBox]
    $copy setLocation [expr {round($x - [$box getDX] / 2.0)}] [expr {round($y - [$box getDY] / 2.0)}]
    $copy setPlacementStatus PLACED
    return "$net_name: $what; [llength $moving] of [llength $sinks] sinks to [$copy getName] ([$master getName]) at\
      ([format %.1f [expr {double($x) / [$block getDbUnitsPerMicron]}]], [format %.1f [expr {double($y) / [$block getDbUnitsPerMicron]}]]) um"
  }

  # Judge on the kit's clock wire figure, then go back to the M5 figure by which the stage times
  proc estimate_for_slew {} {
    source $::env(KIT_DIR)/setRC.tcl
    estimate_parasitics -placement
  }

  proc restore_estimate {} {
    set_wire_rc -clock -layer M5
    estimate_parasitics -placement
  }

  # Rounds of splits, each followed by legalization, until no clock pin is over the limit or beyond reach.
  # Stops the stage where one is left after the last round.
  proc mend {block tag limit_ps reach_um rounds} {
    set index 0
    for {set round 1} {$round <= $rounds} {incr round} {
      estimate_for_slew
      lassign [offenders $block $limit_ps $reach_um] found worst worst_pin unsplittable
      if {[llength $unsplittable] > 0} {
        utl::error FLW 193 "clock pins over $limit_ps ps with no buffer or gate to split: [join $unsplittable {, }]"
      }
      utl::info FLW 194 "$tag round $round: worst clock-pin slew [format %.1f $worst] ps at $worst_pin (SS, kit clock wires);\
        [dict size $found] nets with a pin over $limit_ps ps or beyond $reach_um um"
      if {[dict size $found] == 0} {
        restore_estimate
        return "$index splits in [expr {$round - 1}] rounds; worst clock-pin slew [format %.1f $worst] ps at SS"
      }
      dict for {net_name entries} $found {
        incr index
        utl::info FLW 195 "$tag: [split $block $net_name $entries $tag $index]"
      }
      detailed_placement
      check_placement -verbose
    }
    estimate_for_slew
    lassign [offenders $block $limit_ps $reach_um] found worst worst_pin unsplittable
    if {[dict size $found] > 0 || [llength $unsplittable] > 0} {
      set pins {}
      dict for {net_name entries} $found {
        foreach entry $entries {
          lappend pins "[[[lindex $entry 0] getInst] getName] ([format %.1f [lindex $entry 1]] ps, [format %.1f [lindex $entry 2]] um)"
        }
      }
      utl::error FLW 196 "$tag: after $rounds rounds [llength $pins] clock pins are over $limit_ps ps at SS or beyond $reach_um um: [join [lrange $pins 0 19] {, }]"
    }
    restore_estimate
    return "$index splits in $rounds rounds; worst clock-pin slew [format %.1f $worst] ps at SS"
  }
}
