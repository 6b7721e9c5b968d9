# Nets whose routed wires the ECO's detailed route keeps
# The ECO's route took up every signal wire and routed the round's global routes again. On full-07 that
# moved setup by about 40 ps on paths that the ECO did not touch: u_aligner.queue_head[1]_reg to staging
# bank 3's wd_in[110] was met before the ECO and read -34.6 ps on its new wires (runs/full-07.rst). So
# the wires of nets near the setup limit stay as routed, unless the ECO changed their pins or their
# neighbours (flow/eco.tcl has taken those up already). A net counts as near the limit when its driver's
# worst setup slack, on the extracted wires with the round's changes, is under the given margin.
#
# Every other signal wire is still taken up: with all unchanged wires kept, the router stopped with
# DRT-1231 where a kept wire ends on a pin away from its access points (runs/eco-02.rst), and the few
# nets kept here make such a stop much less likely. flow/eco.sh routes again with the named pins' nets
# taken up if it happens.

namespace eval eco_keep {
  # Names as the database holds them, for the nets that have wires and a driver under the margin.
  # get_property gives slacks in ps.
  proc nets {block margin_ps} {
    set keep {}
    set seen 0
    set drivers {}
    foreach pin [get_pins -hierarchical -filter "direction == output"] {
      lappend drivers $pin [get_nets -quiet -of_objects $pin]
    }
    foreach port [get_ports -filter "direction == input"] {
      lappend drivers $port [get_nets -quiet [get_full_name $port]]
    }
    foreach {pin sta_net} $drivers {
      if {[llength $sta_net] != 1} {
        continue
      }
      set slack [get_property $pin slack_max]
      if {$slack eq "" || $slack eq "INF" || $slack >= $margin_ps} {
        continue
      }
      set net [sta::sta_to_db_net $sta_net]
      if {$net eq "NULL" || $net eq ""} {
        utl::error FLW 147 "eco keep: net [get_full_name $sta_net] of pin [get_full_name $pin] is not in the database"
      }
      incr seen
      if {[$net isSpecial] || [$net getSigType] in {POWER GROUND CLOCK} || [$net getWire] eq "NULL"} {
        continue
      }
      dict set keep [$net getName] 1
    }
    utl::info FLW 148 "eco keep: $seen nets driven under $margin_ps ps of setup slack, [dict size $keep] of them keep their wires"
    return [dict keys $keep]
  }

  proc write {file names} {
    set channel [open $file w]
    foreach name [lsort $names] {
      puts $channel $name
    }
    close $channel
  }

  proc read {file} {
    set channel [open $file r]
    set names [split [string trim [::read $channel]] "\n"]
    close $channel
    return $names
  }
}
