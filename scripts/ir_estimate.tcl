# Static drop estimate on the flow's grid, outside sign-off

set out_dir $::env(IR_OUT)
file mkdir $out_dir
read_db $::env(IR_ODB)
set block [ord::get_db_block]
set tech [ord::get_db_tech]
set units [$block getDbUnitsPerMicron]

# Sheet and cut resistances
# Sign-off takes the database's resistances, which the kit's setRC.tcl wrote at placement, because
# the project gives its own technology LEF. A database without them would solve a grid of no
# resistance, so the estimate stops instead.
foreach layer {M1 V1 M2 V2 M3 V3 M4 V4 M5 V5 M6 V6 M7} {
  if {[[$tech findLayer $layer] getResistance] <= 0} {
    utl::error FLW 130 "$layer has no resistance in [file tail $::env(IR_ODB)]; read a database from placement on"
  }
}

# Supply wires and pins removed
foreach name {VDD VSS} {
  set net [$block findNet $name]
  foreach swire [$net getSWires] {
    odb::dbSWire_destroy $swire
  }
  foreach port [$net getBTerms] {
    foreach pin [$port getBPins] {
      odb::dbBPin_destroy $pin
    }
  }
}

# Supply pins of dont_touch cells
# global_connect leaves the supply pins of dont_touch cells alone. full-02's global-route database
# holds its 1,362 clock tree buffers as dont_touch, with 16 of its 79 mW, so the flag is cleared
# first, in this session only.
foreach inst [$block getInsts] {
  if {[$inst isDoNotTouch]} {
    $inst setDoNotTouch 0
  }
}

# Grid rebuilt at the given pitches
source [file join [file dirname [info script]] .. flow pdn_grid.tcl]

# Power per instance
# Sign-off's workload power, by instance name without escapes. The power of instances that the
# database lacks (added after global routing) is left out, and FLW-0132 gives how much remains.
set channel [open $::env(IR_POWER) r]
gets $channel header
if {[lindex [split $header \t] 0] ne "instance" || [lindex [split $header \t] 5] ne "total_w"} {
  utl::error FLW 131 "$::env(IR_POWER) is not a table of instance and total_w"
}
set watts [dict create]
set table_watts 0.0
while {[gets $channel line] >= 0} {
  set fields [split $line \t]
  dict set watts [lindex $fields 0] [lindex $fields 5]
  set table_watts [expr {$table_watts + [lindex $fields 5]}]
}
close $channel

# The drop is judged at cells with signal pins, as sign-off does, so taps and fill are left out.
set loads [dict create]
set loose {}
set given_watts 0.0
foreach inst [$block getInsts] {
  set name [string map {\\ {}} [$inst getName]]
  if {![dict exists $watts $name]} {
    continue
  }
  set power [dict get $watts $name]
  psm::set_inst_power $inst [sta::cmd_scene] $power
  set given_watts [expr {$given_watts + $power}]
  foreach iterm [$inst getITerms] {
    if {[[$iterm getMTerm] getSigType] in {POWER GROUND} && [$iterm getNet] eq "NULL" && $power > 0} {
      lappend loose $name
    }
  }
  foreach mterm [[$inst getMaster] getMTerms] {
    if {[$mterm getSigType] in {SIGNAL CLOCK}} {
      dict set loads $name 1
      break
    }
  }
}
if {[llength $loose]} {
  utl::error FLW 140 "[llength $loose] instances with power have a supply pin on no net, first [lrange $loose 0 4]"
}
utl::info FLW 132 [format "power of %.2f mW from a table of %.2f mW, %d cells and macros judged" \
  [expr {$given_watts * 1e3}] [expr {$table_watts * 1e3}] [dict size $loads]]

# Supply voltages
# Sign-off solves at the typical corner's supply.
set supply_v 0.7
set_pdnsim_net_voltage -net VDD -voltage $supply_v
set_pdnsim_net_voltage -net VSS -voltage 0

# Feed points
# Each point of the sign-off file moves to the nearest vertical M7 strap of its net at that height,
# so that the same file serves a grid of another pitch. The source is a square as wide as the strap,
# as sign-off makes it.
set channel [open $::env(IR_SOURCES) r]
set sources_text [read $channel]
close $channel
foreach name {VDD VSS} {
  if {![regexp -line "^sources\\.$name\\s*=\\s*\\\[(.*)\\\]\\s*\$" $sources_text -> list]} {
    utl::error FLW 133 "$::env(IR_SOURCES) gives no sources.$name"
  }
  set points($name) [regexp -all -inline {\[\s*"M7"\s*,\s*([0-9.]+)\s*,\s*([0-9.]+)\s*\]} $list]
  if {![llength $points($name)]} {
    utl::error FLW 133 "$::env(IR_SOURCES) gives no M7 point for $name"
  }
}

foreach name {VDD VSS} {
  set net [$block findNet $name]
  set straps {}
  foreach swire [$net getSWires] {
    foreach box [$swire getWires] {
      if {![$box isVia] && [[$box getTechLayer] getName] eq "M7" && [$box getDY] > [$box getDX]} {
        lappend straps [list [$box xMin] [$box yMin] [$box xMax] [$box yMax]]
      }
    }
  }

  # The solver feeds a net over all of its pins, so the grid's pins become plain wires and the
  # feed points become the only pin, as in sign-off.
  set wire [odb::dbSWire_create $net ROUTED]
  foreach port [$net getBTerms] {
    foreach pin [$port getBPins] {
      foreach box [$pin getBoxes] {
        odb::dbSBox_create $wire [$box getTechLayer] [$box xMin] [$box yMin] [$box xMax] [$box yMax] STRIPE
      }
      odb::dbBPin_destroy $pin
    }
  }
  set port [lindex [$net getBTerms] 0]
  if {$port eq ""} {
    set port [odb::dbBTerm_create $net ir_estimate_source]
  }
  set pin [odb::dbBPin_create $port]
  set moved 0.0
  foreach {match x_um y_um} $points($name) {
    set x [expr {round($x_um * $units)}]
    set y [expr {round($y_um * $units)}]
    set best {}
    foreach strap $straps {
      lassign $strap x0 y0 x1 y1
      if {$y < $y0 || $y > $y1} {
        continue
      }
      if {$best eq {} || abs(($x0 + $x1) / 2 - $x) < abs(([lindex $best 0] + [lindex $best 2]) / 2 - $x)} {
        set best $strap
      }
    }
    if {$best eq {}} {
      utl::error FLW 134 "no $name M7 strap at y $y_um um"
    }
    lassign $best x0 y0 x1 y1
    set width [expr {$x1 - $x0}]
    set moved [expr {max($moved, abs(($x0 + $x1) / 2 - $x) / double($units))}]
    set bottom [expr {min(max($y - $width / 2, $y0), $y1 - $width)}]
    odb::dbBox_create $pin [$tech findLayer M7] $x0 $bottom $x1 [expr {$bottom + $width}]
  }
  $pin setPlacementStatus FIRM
  utl::info FLW 135 [format "%s fed at %d points, moved up to %.2f um onto its straps" $name \
    [expr {[llength $points($name)] / 3}] $moved]

  # Solve
  # A source that covers no node of the solver's mesh is dropped, and the solver then makes up
  # sources of its own (PSM-0071 to 0073), so such a run is refused.
  utl::teeStringBegin
  analyze_power_grid -net $name -voltage_file $out_dir/$name.voltage.csv
  set messages [utl::teeStringEnd]
  if {[regexp {PSM-007[123]} $messages]} {
    utl::error FLW 136 "the solver did not feed $name at the given points"
  }
  if {![regexp -line {^Average IR drop\s*:\s*(\S+) V} $messages -> node_mean]} {
    utl::error FLW 137 "no average drop in the solver's report for $name"
  }

  # Drop at the judged cells
  set level [expr {$name eq "VDD" ? $supply_v : 0.0}]
  set channel [open $out_dir/$name.voltage.csv r]
  gets $channel
  set worst -1.0
  set sum 0.0
  set count 0
  while {[gets $channel line] >= 0} {
    lassign [split $line ,] instance terminal layer x y voltage
    set instance [string map {\\ {}} $instance]
    if {![dict exists $loads $instance]} {
      continue
    }
    set drop [expr {abs($voltage - $level)}]
    set sum [expr {$sum + $drop}]
    incr count
    if {$drop > $worst} {
      set worst $drop
      set worst_at "$instance ($x, $y)"
    }
  }
  close $channel
  if {!$count} {
    utl::error FLW 139 "no voltage for a judged instance of $name in $out_dir/$name.voltage.csv"
  }
  utl::info FLW 138 [format "estimate %s at M6 %s um, M7 %s um: worst %.1f mV (%.2f%%) at %s, mean %.2f mV at %d cells, %.2f mV at the solver's nodes" \
    $name $::env(PDN_M6_PITCH_UM) $::env(PDN_M7_PITCH_UM) [expr {$worst * 1e3}] [expr {100 * $worst / $supply_v}] \
    $worst_at [expr {$sum / $count * 1e3}] $count [expr {$node_mean * 1e3}]]
}
