# Mean clock arrival of the two branches of core_clk, and trunk buffers that balance them
# clk is the gated tree behind the root gate, core_clk_regs the free-running branch. Arrivals are those
# that the port budgets count from (::clock_arrival::latencies, slow corner), on whatever parasitics
# the caller has estimated.

namespace eval clock_branches {

  # Branch net above a flip-flop: buffers and clock gates alone lead from its clock pin up to it
  proc branch_of {inst} {
    set net [[$inst findITerm CLK] getNet]
    for {set depth 0} {$depth < 64} {incr depth} {
      if {[$net getName] in {clk core_clk_regs}} {
        return [$net getName]
      }
      set driver [$net getFirstOutput]
      if {$driver eq "NULL"} {
        return {}
      }
      set master [[[$driver getInst] getMaster] getName]
      if {[string match BUF* $master]} {
        set net [[[$driver getInst] findITerm A] getNet]
      } elseif {[string match ICG* $master]} {
        set net [[[$driver getInst] findITerm CLK] getNet]
      } else {
        return {}
      }
    }
    return {}
  }

  # Mean slow-corner arrival of each branch's flip-flops, in seconds
  proc means {block} {
    set sums {}
    dict for {pin corners} [dict get [::clock_arrival::latencies] core_clk] {
      set inst [$block findInst [string map {[ \\[ ] \\]} [sta::get_full_name [$pin instance]]]]
      if {$inst eq "NULL" || ![string match SDFH* [[$inst getMaster] getName]]} {
        continue
      }
      set branch [branch_of $inst]
      if {$branch eq {}} {
        continue
      }
      dict lappend sums $branch [dict get $corners slow]
    }
    if {![dict exists $sums clk] || ![dict exists $sums core_clk_regs]} {
      utl::error FLW 69 "no free-running or gated registers found, branches: [dict keys $sums]"
    }
    return [dict map {branch values} $sums {expr {[tcl::mathop::+ {*}$values] / [llength $values]}}]
  }

  # Buffers ahead of the free branch's trunk, one for each step by which its mean arrival leads the
  # gated tree's. Returns the lead in seconds and the number of buffers. The buffers stand on the
  # trunk buffer's place; the caller legalizes them.
  proc balance {block tag buffer_cell step_ps} {
    set means [means $block]
    set gap [expr {[dict get $means clk] - [dict get $means core_clk_regs]}]
    set count [expr {max(0, int(round($gap / $step_ps / 1e-12)))}]
    set buffer_master [[ord::get_db] findMaster $buffer_cell]
    set trunk_buffer [[[$block findNet core_clk_regs] getFirstOutput] getInst]
    set previous [[$trunk_buffer findITerm A] getNet]
    for {set index 1} {$index <= $count} {incr index} {
      set buffer [odb::dbInst_create $block $buffer_master clkbuf_balance_${tag}_$index]
      [$buffer findITerm A] connect $previous
      set previous [odb::dbNet_create $block clknet_balance_${tag}_$index]
      $previous setSigType CLOCK
      [$buffer findITerm Y] connect $previous
      $buffer setLocation {*}[$trunk_buffer getLocation]
      $buffer setPlacementStatus PLACED
    }
    if {$count > 0} {
      [$trunk_buffer findITerm A] disconnect
      [$trunk_buffer findITerm A] connect $previous
    }
    return [list $gap $count]
  }

  # Every buffer or inverter that drives a clock net becomes dont_touch, so that repair neither resizes nor
  # swaps the threshold voltage of the tree's trunk and branches. Clock gates stay free: a dont_touch gate
  # also bars buffering at its enable pin, which stopped repair_design with RSZ-3006 on a gate copy's ENA.
  proc keep_tree {block} {
    set kept 0
    foreach inst [$block getInsts] {
      set master [[$inst getMaster] getName]
      if {![string match BUF* $master] && ![string match INV* $master]} {
        continue
      }
      foreach term [$inst getITerms] {
        if {[$term isOutputSignal] && [$term getNet] ne "NULL" && [[$term getNet] getSigType] eq "CLOCK"} {
          $inst setDoNotTouch 1
          incr kept
          break
        }
      }
    }
    utl::info FLW 73 "clock tree: $kept cells kept out of repair"
    return $kept
  }

  # The tree's cells back under the tools' control once repair is done. global_connect leaves the supply
  # pins of dont_touch cells alone: in full-02 the 1,362 kept cells reached the final database with 2,724
  # supply pins on no net.
  proc release_tree {block} {
    set released 0
    foreach inst [$block getInsts] {
      if {[$inst isDoNotTouch]} {
        $inst setDoNotTouch 0
        incr released
      }
    }
    utl::info FLW 86 "clock tree: $released cells released after repair"
    return $released
  }

  # The lead that balance measured, its buffers, and the branch means now, for the log
  proc describe {block balance} {
    lassign $balance gap count
    set means [dict map {branch value} [means $block] {format %.0f [expr {$value * 1e12}]}]
    return "free branch [format %.0f [expr {$gap * 1e12}]] ps early, $count buffers; means now $means ps"
  }
}
