# Clock-pin slew on the routed wires at one corner
# Reads the final database and its extracted SPEF with the corner's Liberty alone (CLOCK_SLEW_CORNER: TT or
# SS), in the functional mode, and reads the slew at every register and SRAM clock pin and every clock-gate
# clock pin (flow/clock_leaves.tcl). Writes reports/clock_slew_CORNER.txt with the slowest pins. Where
# CLOCK_SLEW_FAIL is 1, a register or SRAM clock pin over CLOCK_PIN_SLEW_PS stops the stage: the
# specification's limit is 60 ps at register pins at TT. A gate's clock pin is reported, not judged.
# CLOCK_SLEW_ODB and CLOCK_SLEW_SPEF name another database and its SPEF (default: the final stage's), and the
# report then goes to reports/clock_slew_CORNER_NAME.txt after the database's name.

set flow_dir $::env(FLOW_DIR)
set corner $::env(CLOCK_SLEW_CORNER)
set limit $::env(CLOCK_PIN_SLEW_PS)
set_thread_count $::env(FLOW_THREADS)
set lib_dir $::env(PLATFORM_DIR)/lib/NLDM
if {$corner ni {TT SS}} {
  utl::error FLW 200 "CLOCK_SLEW_CORNER is $corner, not TT or SS"
}
foreach vt $::env(PLACE_VT) {
  read_liberty $lib_dir/asap7sc7p5t_AO_${vt}VT_${corner}_nldm_211120.lib.gz
  read_liberty $lib_dir/asap7sc7p5t_INVBUF_${vt}VT_${corner}_nldm_220122.lib.gz
  read_liberty $lib_dir/asap7sc7p5t_OA_${vt}VT_${corner}_nldm_211120.lib.gz
  read_liberty $lib_dir/asap7sc7p5t_SIMPLE_${vt}VT_${corner}_nldm_211120.lib.gz
  read_liberty $lib_dir/asap7sc7p5t_SEQ_${vt}VT_${corner}_nldm_220123.lib
}
foreach macro $::env(MACROS) {
  read_liberty $lib_dir/$macro.lib
}
set odb [expr {[info exists ::env(CLOCK_SLEW_ODB)] ? $::env(CLOCK_SLEW_ODB) : "$flow_dir/6_final.odb"}]
set spef [expr {[info exists ::env(CLOCK_SLEW_SPEF)] ? $::env(CLOCK_SLEW_SPEF) : "$flow_dir/6_final.spef"}]
set report $flow_dir/reports/clock_slew_$corner.txt
if {[info exists ::env(CLOCK_SLEW_ODB)]} {
  set report $flow_dir/reports/clock_slew_${corner}_[file rootname [file tail $odb]].txt
}
read_db $odb
set ::clock_tree_built 1
source [file join [file dirname [info script]] sdc_check.tcl]
set_propagated_clock [all_clocks]
read_spef $spef
set block [ord::get_db_block]
source [file join [file dirname [info script]] clock_leaves.tcl]

set rows {}
set registers 0
set gates 0
set over {}
set gates_over 0
set worst_register 0.0
set worst_gate 0.0
foreach term [clock_leaves::judged_terms $block] {
  if {[$term getNet] eq "NULL"} {
    utl::error FLW 201 "clock pin [[$term getInst] getName] is on no net"
  }
  set pin [clock_leaves::sta_pin $term]
  set slew [get_property $pin slew_max]
  if {$slew eq "" || ![string is double $slew]} {
    utl::error FLW 202 "no slew at [get_full_name $pin]"
  }
  set is_gate [string match ICG* [[[$term getInst] getMaster] getName]]
  if {$is_gate} {
    incr gates
    set worst_gate [expr {max($worst_gate, $slew)}]
    if {$slew > $limit} {
      incr gates_over
    }
  } else {
    incr registers
    set worst_register [expr {max($worst_register, $slew)}]
    if {$slew > $limit} {
      lappend over "[get_full_name $pin] ([format %.1f $slew] ps)"
    }
  }
  lappend rows [list $slew [expr {$is_gate ? "gate" : "register"}] [get_full_name $pin] [[$term getNet] getName]]
}
if {$registers == 0} {
  utl::error FLW 203 "no register clock pin found"
}

set channel [open $report w]
puts $channel "Clock-pin slew at $corner on [file tail $spef], functional mode (flow/clock_slew.tcl); limit $limit ps at register pins"
puts $channel "register and SRAM clock pins: $registers, worst [format %.2f $worst_register] ps, [llength $over] over $limit ps"
puts $channel "clock-gate clock pins: $gates, worst [format %.2f $worst_gate] ps, $gates_over over $limit ps"
puts $channel "slowest 40 pins: slew (ps), kind, pin, net"
foreach row [lrange [lsort -real -decreasing -index 0 $rows] 0 39] {
  lassign $row slew kind name net
  puts $channel "  [format %7.2f $slew] $kind $name $net"
}
close $channel

set summary "clock-pin slew at $corner: $registers register and SRAM clock pins, worst [format %.2f $worst_register] ps, [llength $over] over $limit ps; $gates clock-gate clock pins, worst [format %.2f $worst_gate] ps, $gates_over over $limit ps"
if {$::env(CLOCK_SLEW_FAIL) && [llength $over] > 0} {
  utl::error FLW 204 "$summary: [join [lrange $over 0 19] {, }]"
}
utl::info FLW 205 $summary
