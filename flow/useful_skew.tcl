# Late clock for registers that still miss setup after the ECO's sizing
# On full-07's routed database, after sizing, six endpoints missed setup by up to 34.1 ps, all of them
# ingress port registers (u_ingress.ready_heavy_q_reg and ready_light_q_reg, i0_first_at_most[0..2]_reg,
# i0_first_rem_low[5]_reg) at the end of paths of about 25 levels from the ingress's port registers.
# Their clocks lay within 13 ps of the mean, the paths that they launch had 80 ps or more of setup slack
# and their D pins 31 ps or more of hold slack. A delay buffer between such a register and its clock net
# gives its D path that much more time, as long as:
# - a port register stays within PORT_BAND_PS of the mean at the slow corner (the specification's band
#   is 5% of the period, 50 ps; the rest is left for the routed wires and the other corners);
# - the paths that the register launches keep OUT_MARGIN_PS of setup slack;
# - its D pin keeps HOLD_MARGIN_PS of hold slack before hold repair.
# One buffer at a time, each placed at the register and timed again; a buffer that passes a limit comes
# out again. A register stops once its D pin has TARGET_PS of slack, for the route that follows.
# The new clock nets have no parasitics until they are routed, so the figures here are estimates; the
# ECO's whole route and the final stage's extraction judge them.

namespace eval useful_skew {
  variable port_band_ps 40.0
  variable out_margin_ps 30.0
  variable hold_margin_ps 12.0
  variable target_ps 12.0

  # get_property gives slacks in ps; the clock arrivals below come in seconds.
  proc ps {value} {
    return [sta::time_sta_ui $value]
  }

  proc arrival {name mean} {
    set pin [get_pins [string map {\\ {}} $name]/CLK]
    set t [::clock_arrival::at_vertex [lindex [$pin vertices] 0] rise 1]
    return [expr {[ps [dict get $t core_clk slow]] - $mean}]
  }

  # Worst setup slack of the register's outputs and hold slack of its D pin, in ps
  proc slacks {name} {
    set plain [string map {\\ {}} $name]
    set setup 1e9
    foreach q [get_pins -quiet [list $plain/QN $plain/Q]] {
      set value [get_property $q slack_max]
      if {$value ne "" && $value < $setup} {
        set setup $value
      }
    }
    set d [get_pins $plain/D]
    return [list [get_property $d slack_max] $setup [get_property $d slack_min]]
  }

  proc run {block tag buffer_cell} {
    variable port_band_ps
    variable out_margin_ps
    variable hold_margin_ps
    variable target_ps
    set master [[ord::get_db] findMaster $buffer_cell]
    set ports [port_clocks::registers]
    set mean [mean_clock_arrival core_clk slow]
    set failing {}
    foreach pin [get_pins -hierarchical */D] {
      set value [get_property $pin slack_max]
      if {$value eq "" || $value >= 0} {
        continue
      }
      set inst [$pin instance]
      if {![regexp {^(SDF|DFF)} [get_property $inst ref_name]]} {
        continue
      }
      dict set failing [get_full_name $inst] $value
    }
    set buffers 0
    set delayed 0
    set report {}
    dict for {name before} $failing {
      set inst [$block findInst [string map {[ \\[ ] \\]} $name]]
      set term [$inst findITerm CLK]
      set added 0
      set reason ""
      while 1 {
        lassign [slacks $name] setup out hold
        set late [arrival $name $mean]
        if {$setup >= $target_ps} {
          set reason "met"
          break
        }
        incr buffers
        incr added
        set buffer [odb::dbInst_create $block $master clkbuf_skew_${tag}_$buffers]
        set net [$term getNet]
        [$buffer findITerm A] connect $net
        set new_net [odb::dbNet_create $block clknet_skew_${tag}_$buffers]
        $new_net setSigType CLOCK
        [$buffer findITerm Y] connect $new_net
        $term disconnect
        $term connect $new_net
        lassign [$inst getLocation] x y
        $buffer setLocation $x $y
        $buffer setPlacementStatus PLACED
        lassign [slacks $name] new_setup new_out new_hold
        set new_late [arrival $name $mean]
        if {[dict exists $ports $name] && $new_late > $port_band_ps} {
          set reason "band"
        } elseif {$new_out < $out_margin_ps} {
          set reason "outputs"
        } elseif {$new_hold < $hold_margin_ps} {
          set reason "hold"
        }
        if {$reason ne ""} {
          # This buffer goes past a limit: it comes out again.
          $term disconnect
          $term connect $net
          odb::dbInst_destroy $buffer
          odb::dbNet_destroy $new_net
          incr added -1
          incr buffers -1
          break
        }
      }
      lassign [slacks $name] setup out hold
      set late [arrival $name $mean]
      if {$added > 0} {
        incr delayed
      }
      lappend report [format "%s: %.1f -> %.1f ps with %d buffers, clock %+.1f ps on the mean, outputs %.1f, hold %.1f (%s)" \
        $name $before $setup $added $late $out $hold $reason]
    }
    foreach line $report {
      utl::info FLW 146 "useful skew: $line"
    }
    return "[dict size $failing] registers missing setup, $delayed delayed by $buffers buffers"
  }
}
