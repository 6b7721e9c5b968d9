# ECO detailed routing, fill and antenna check

set flow_dir $::env(FLOW_DIR)
set_thread_count $::env(FLOW_THREADS)
read_db $::env(ECO_GLOBAL_ROUTE)
if {![grt::have_routes]} {
  utl::error FLW 142 "$::env(ECO_GLOBAL_ROUTE) holds no global routes"
}
set block [ord::get_db_block]
set_routing_layers -signal $::env(MIN_ROUTING_LAYER)-$::env(MAX_ROUTING_LAYER) -clock M4-$::env(MAX_ROUTING_LAYER)

# Wires taken up before routing
# flow/eco.sh sets ECO_ROUTE_ALL, and every signal wire is taken up and the round's global routes are
# routed again. With the unchanged wires kept, the router stopped with DRT-1231 (a pin without access
# point) on pins with a kept wire ending on them, on nets that the ECO did not touch and far from any
# change: on full-05b's ECO database five of the six such pins were scan-enable pins of flip-flops, so
# every test-enable leaf net is taken up in any case, and the stops then came at D pins (full-06). The
# nets of pins named in ECO_CLEAR_PINS lose their wires too. On a stop the named pins are added to that
# list for the record.
set pins {}
if {[file exists $::env(ECO_CLEAR_PINS)]} {
  set channel [open $::env(ECO_CLEAR_PINS) r]
  set pins [split [string trim [read $channel]] "\n"]
  close $channel
}
set cleared {}
if {$::env(ECO_ROUTE_ALL)} {
  foreach net [$block getNets] {
    if {![$net isSpecial] && [$net getSigType] ni {POWER GROUND} && [$net getWire] ne "NULL"} {
      odb::dbWire_destroy [$net getWire]
      lappend cleared [$net getName]
    }
  }
}
global_route -start_incremental
foreach net [$block getNets] {
  if {[string match test_enable_leaf_net_* [$net getName]] && [$net getWire] ne "NULL"} {
    odb::dbWire_destroy [$net getWire]
    lappend cleared [$net getName]
  }
}
foreach pin $pins {
  # The router prints the name as the database holds it, brackets escaped
  set slash [string last / $pin]
  set inst [$block findInst [string range $pin 0 [expr {$slash - 1}]]]
  set term [expr {$inst eq "NULL" ? "NULL" : [$inst findITerm [string range $pin [expr {$slash + 1}] end]]}]
  if {$term eq "NULL" || [$term getNet] eq "NULL"} {
    utl::error FLW 98 "DRT-1231 names $pin, which is on no net of the database"
  }
  set net [$term getNet]
  set wire [$net getWire]
  if {$wire ne "NULL"} {
    odb::dbWire_destroy $wire
  }
  lappend cleared [$net getName]
}
global_route -end_incremental
utl::info FLW 99 "[llength [lsort -unique $cleared]] nets taken up before routing, [llength $pins] pins from earlier attempts"

# Routing
utl::teeStringBegin
set failed [catch {detailed_route -output_drc $::env(ECO_VIOLATIONS) \
  -droute_end_iter $::env(DRT_END_ITERATION) -verbose 1} message]
set route_log [utl::teeStringEnd]
if {$failed} {
  set pins [regexp -all -inline -line {DRT-1231\] Pin (\S+) does not have access point} $route_log]
  if {$message ne "DRT-1231" || [llength $pins] == 0} {
    utl::error FLW 98 "ECO detailed route stopped: $message"
  }
  set channel [open $::env(ECO_CLEAR_PINS) a]
  foreach {line pin} $pins {
    puts $channel $pin
  }
  close $channel
  utl::error FLW 143 "ECO detailed route stopped with DRT-1231 at [expr {[llength $pins] / 2}] pins"
}

# Fill
set fill_masters {}
foreach vt $::env(PLACE_VT) {
  foreach name {FILLER FILLERxp5} {
    lappend fill_masters ${name}_ASAP7_75t_$vt
  }
}
filler_placement $fill_masters
global_connect
check_placement -verbose
set violations [check_antennas -report_file $::env(ECO_ANTENNA)]
utl::info FLW 71 "antenna: $violations nets in violation after the ECO"

write_db $::env(ECO_OUTPUT)
