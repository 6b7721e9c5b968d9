# ECO repair on a routed database
# Repair on parasitics extracted from the routed wires, then take up the wires of what moved or changed
# and route them globally. flow/eco_route.tcl routes them in detail in a session of its own.

set flow_dir $::env(FLOW_DIR)
source [file join [file dirname [info script]] libs.tcl]
read_db $::env(ECO_INPUT)
set ::clock_tree_built 1
source [file join [file dirname [info script]] sdc_check.tcl]
set_propagated_clock [all_clocks]
set block [ord::get_db_block]

set_dont_use {*x1p*_ASAP7* *xp*_ASAP7* SDF* ICG* DFFHQx4* DFFLQx4* DFFLQN* DHL* DLL*}
source $::env(KIT_DIR)/setRC.tcl
set_routing_layers -signal $::env(MIN_ROUTING_LAYER)-$::env(MAX_ROUTING_LAYER) -clock M4-$::env(MAX_ROUTING_LAYER)
unset_case_analysis [get_ports scan_en]
unset_case_analysis [get_ports test_mode]
source [file join [file dirname [info script]] clock_branches.tcl]
clock_branches::keep_tree $block

# Pins of every net, with their places
proc net_pins {} {
  set pins {}
  foreach net [$::block getNets] {
    if {[$net isSpecial]} {
      continue
    }
    set terms {}
    foreach term [$net getITerms] {
      set inst [$term getInst]
      lappend terms "[$inst getName]/[[$term getMTerm] getName]@[$inst getLocation]/[[$inst getMaster] getName]"
    }
    dict set pins [$net getName] [lsort $terms]
  }
  return $pins
}

# Parasitics of the routed wires, read into both corners as the final stage does
# flow/eco_extract.tcl writes them in a session of its own, since extraction rewrites the wires of the
# database that it runs on.
set spef_file $::env(ECO_SPEF)
if {![file exists $spef_file] || [file mtime $spef_file] < [file mtime $::env(ECO_INPUT)]} {
  utl::error FLW 97 "$spef_file is missing or older than $::env(ECO_INPUT)"
}
foreach scene [sta::scenes] {
  read_spef -corner $scene $spef_file
}
# Constraints again on these parasitics
# The SDC takes as its reference the register nearest the mean clock arrival when it is read. Read
# before any parasitics, with both corners loaded, it took one that the extracted wires then put 30 ps
# off the mean: on full-02's final database that showed ingress setup at -154 ps and input hold at
# -13 ps, where sign-off, and the same SDC read after the parasitics, gave -121 and -43 ps.
source [file join [file dirname [info script]] sdc_check.tcl]
set_propagated_clock [all_clocks]
unset_case_analysis [get_ports scan_en]
unset_case_analysis [get_ports test_mode]
utl::info FLW 91 "before ECO: setup [sta::format_time [sta::worst_slack_cmd max] 1] ps, hold [sta::format_time [sta::worst_slack_cmd min] 1] ps"

set before [net_pins]
set placed {}
set placed_at {}
foreach inst [$block getInsts] {
  dict set placed [$inst getName] [[$inst getMaster] getName]
  dict set placed_at [$inst getName] [$inst getLocation]
}
remove_fillers
global_route -start_incremental

# The net at each flip-flop's clock pin, to find below the registers whose clock this round changes
proc clock_nets {} {
  set found {}
  foreach inst [$::block getInsts] {
    set term [$inst findITerm CLK]
    if {$term ne "NULL" && [$inst findITerm SI] ne "NULL" && [$term getNet] ne "NULL"} {
      dict set found [$inst getName] [[$term getNet] getName]
    }
  }
  return $found
}
set clock_nets_before [clock_nets]

# Port registers against the mean on the extracted wires
# The tree stage trims them on placement estimates, and the routed clock moves them again: full-02's
# sign-off read 64.9 ps against 50, and full-04's global route 54 ps late. Early groups get delay
# buffers and late gate copies move to an earlier leaf, as in the tree stage, on these parasitics. The
# buffers are named by round, since a second round finds the first one's.
source [file join [file dirname [info script]] port_clocks.tcl]
# Scan ports count as port paths here
# In the functional mode the cells still time SI and drive scan_out (constraints/func.sdc), so sign-off's
# port-register check counts the chains' first and last flip-flops too. flow/port_clocks.tcl, which the
# tree and global-route stages also use, counts only the data ports: full-12's sign-off found the first
# flip-flop of chain 5, u_stage_fifo.bank_write_data[20]_reg, 109.9 ps after the mean behind its write
# gate's copy. The ECO's trim counts both.
rename port_clocks::registers port_clocks::data_registers
proc port_clocks::registers {} {
  set found [data_registers]
  foreach pin [get_fanout -from [get_ports scan_in*] -endpoints_only -flat] {
    if {![$pin is_top_level_port]} {
      dict set found [get_full_name [$pin instance]] 1
    }
  }
  foreach pin [get_fanin -to [get_ports scan_out*] -startpoints_only -flat] {
    if {![$pin is_top_level_port]} {
      dict set found [get_full_name [$pin instance]] 1
    }
  }
  return $found
}
utl::info FLW 79 "eco: [port_clocks::describe $block]"
utl::info FLW 79 "eco: [port_clocks::trim $block eco$::env(ECO_ROUND) $::env(CTS_BUFFER) $::env(CTS_BALANCE_STEP_PS)]"
source [file join [file dirname [info script]] port_unbuffer.tcl]
utl::info FLW 79 "eco: [port_unbuffer::trim $block $::env(CTS_BALANCE_STEP_PS)]"
# SRAM clock buffers onto the supply stacks (flow/supply_columns.tcl)
source [file join [file dirname [info script]] supply_columns.tcl]
utl::info FLW 79 "eco: [supply_columns::run $block]"
source [file join [file dirname [info script]] sdc_check.tcl]
set_propagated_clock [all_clocks]
unset_case_analysis [get_ports scan_en]
unset_case_analysis [get_ports test_mode]

repair_design
# Setup repair by sizing, threshold voltage and pin swaps only
# The round's route is a whole detailed route, so every net gets new wires. Clones and buffers are judged
# on the old wires: in full-05b's first ECO the repair's 21 clones took the worst path from -12.5 ps, as
# judged, to -126.7 ps once routed again (runs/eco-01.rst). A resized cell keeps its nets.
if {$::env(REPAIR_SETUP)} {
  repair_timing -setup -setup_margin $::env(SETUP_MARGIN_PS) -repair_tns $::env(REPAIR_TNS_PERCENT) \
    -max_utilization $::env(MAX_UTILIZATION) -skip_gate_cloning -skip_buffering -skip_buffer_removal
}
# Late clocks for the registers that sizing left short (flow/useful_skew.tcl)
if {$::env(ECO_USEFUL_SKEW)} {
  source [file join [file dirname [info script]] useful_skew.tcl]
  utl::info FLW 146 "useful skew: [useful_skew::run $block eco$::env(ECO_ROUND) $::env(CTS_BUFFER)]"
  utl::info FLW 91 "after useful skew: setup [sta::format_time [sta::worst_slack_cmd max] 1] ps, hold [sta::format_time [sta::worst_slack_cmd min] 1] ps"
  # Sizing once more on the paths that the late clocks left short: on full-07's routed database one
  # register stopped at -5.1 ps, where a second buffer would have taken it past the band.
  if {$::env(REPAIR_SETUP) && [sta::worst_slack_cmd max] < 0} {
    repair_timing -setup -setup_margin $::env(SETUP_MARGIN_PS) -repair_tns $::env(REPAIR_TNS_PERCENT) \
      -max_utilization $::env(MAX_UTILIZATION) -skip_gate_cloning -skip_buffering -skip_buffer_removal
  }
}
# Hold repair with the kit's delay cells, as in the cts stage
# The margin is the ECO's own setting (flow/flow.mk). The same whole route moved the worst hold slack from
# the 10 ps margin to -1.5 ps in full-05b's first ECO (runs/eco-01.rst); a wider margin asked for repair at
# 15,777 endpoints of full-07's routed database, so it stays at 10 ps.
unset_dont_use {HB*xp67_ASAP7*}
repair_timing -hold -hold_margin $::env(ECO_HOLD_MARGIN_PS) -max_utilization $::env(MAX_UTILIZATION)
clock_branches::release_tree $block

# Scan links at registers whose clock this round moved
# The port-register trim above gives late and early registers new clock nets, and the repair judges those
# nets with no wire. On full-12m's ECO the scan links into such registers, or out of them, lost up to
# 30.5 ps of hold once routed (u_ctx_pipe.entry_data[413]_reg/SI from 19.8 to -10.7 ps at FF, and
# u_desc_queue.desc_data[29] and [32] to -3.3 and -4.5 ps), while over all 21,993 scan inputs the route
# moved hold by less than 1.5 ps at the first and ninety-ninth percentiles. So a scan input whose own
# register or whose launching register has a new clock net gets delay cells at the pin until its hold slack
# reaches ECO_MOVED_HOLD_MARGIN_PS, while its setup slack stays above ECO_MOVED_SETUP_FLOOR_PS; a scan input
# has most of a period to spare in both modes (161 ps at the least in full-12m, 840 ps and more on most).
set clock_nets_after [clock_nets]
set moved_clock {}
dict for {name net} $clock_nets_after {
  if {![dict exists $clock_nets_before $name] || [dict get $clock_nets_before $name] ne $net} {
    dict set moved_clock $name 1
  }
}
# The keys are patterns: the database holds the brackets of a name escaped, and STA gives them bare.
set scan_pins {}
dict for {name flag} $moved_clock {
  dict set scan_pins "$name/SI" 1
  set outputs [get_pins -quiet $name/QN]
  if {[llength $outputs] != 1} {
    utl::error FLW 172 "no single QN pin at $name"
  }
  foreach pin [get_fanout -from $outputs -endpoints_only -flat] {
    if {![$pin is_top_level_port] && [get_property $pin lib_pin_name] eq "SI"} {
      dict set scan_pins [string map {[ \\[ ] \\]} [get_full_name $pin]] 1
    }
  }
}
set scan_cells 0
set delay_master [[ord::get_db] findMaster HB1xp67_ASAP7_75t_L]
proc scan_short {pins} {
  set short {}
  dict for {pin_name flag} $pins {
    set pin [get_pins -quiet $pin_name]
    if {[llength $pin] != 1} {
      utl::error FLW 172 "no single pin $pin_name"
    }
    set hold [get_property $pin slack_min]
    if {$hold < $::env(ECO_MOVED_HOLD_MARGIN_PS)} {
      lappend short [list $pin_name $hold [get_property $pin slack_max]]
    }
  }
  return $short
}
for {set pass 0} {$pass < 4} {incr pass} {
  set added 0
  foreach entry [scan_short $scan_pins] {
    lassign $entry pin_name hold setup
    if {$setup < $::env(ECO_MOVED_SETUP_FLOOR_PS)} {
      continue
    }
    set term [sta::sta_to_db_pin [get_pins $pin_name]]
    lassign [$term getAvgXY] found x y
    set cell [odb::dbInst_create $block $delay_master scanhold_eco$::env(ECO_ROUND)_$scan_cells]
    set net [odb::dbNet_create $block scanhold_eco$::env(ECO_ROUND)_net$scan_cells]
    [$cell findITerm A] connect [$term getNet]
    $term disconnect
    $term connect $net
    [$cell findITerm Y] connect $net
    $cell setLocation $x $y
    $cell setPlacementStatus PLACED
    incr scan_cells
    incr added
  }
  if {$added == 0} {
    break
  }
}
set scan_left {}
foreach entry [scan_short $scan_pins] {
  lassign $entry pin_name hold setup
  lappend scan_left "$pin_name hold [format %.1f $hold] setup [format %.1f $setup]"
}
utl::info FLW 92 "ECO: [dict size $moved_clock] registers with a new clock net, [dict size $scan_pins] scan inputs at them, $scan_cells delay cells; [llength $scan_left] short of the margin: [join [lrange $scan_left 0 9] {, }]"

# New delay cells beside their loads
# The repair puts a delay cell at its driver, so the driver's old wire to a distant load is then driven by
# the delay cell, and the repair judges that new net with no wire at all. In full-12 hold22881 (HB4xp67)
# read 0.6 fF and 78.2 ps here and 13.6 fF and 170.3 ps once routed, and its path missed setup by 22.2 ps.
# Each new delay cell moves to the centre of its loads' pins, so that the strong old driver keeps the long
# wire, and the legalizer below finds it a site. A chain of delay cells needs a pass for each link, since a
# cell follows where its load stands.
set moved_hold {}
for {set pass 0} {$pass < 4} {incr pass} {
  foreach inst [$block getInsts] {
    if {[dict exists $placed [$inst getName]] || ![string match hold* [$inst getName]]} {
      continue
    }
    set xs {}
    set ys {}
    foreach term [$inst getITerms] {
      if {![$term isOutputSignal] || [$term getNet] eq "NULL"} {
        continue
      }
      foreach load [[$term getNet] getITerms] {
        if {[$load getInst] ne $inst && [$load isInputSignal]} {
          lassign [$load getAvgXY] found x y
          if {$found} {
            lappend xs $x
            lappend ys $y
          }
        }
      }
    }
    if {[llength $xs] == 0} {
      continue
    }
    set box [$inst getBBox]
    set x [expr {round(([tcl::mathfunc::max {*}$xs] + [tcl::mathfunc::min {*}$xs] - [$box getDX]) / 2.0)}]
    set y [expr {round(([tcl::mathfunc::max {*}$ys] + [tcl::mathfunc::min {*}$ys] - [$box getDY]) / 2.0)}]
    $inst setLocation $x $y
    dict set moved_hold [$inst getName] 1
  }
}
utl::info FLW 92 "ECO: [dict size $moved_hold] new delay cells moved beside their loads"

# Legalize only new, resized and moved cells
# Every other cell is locked, so that its wires stay as routed.
set locked {}
foreach inst [$block getInsts] {
  set name [$inst getName]
  if {[dict exists $placed $name] && [dict get $placed $name] eq [[$inst getMaster] getName] \
      && [dict get $placed_at $name] eq [$inst getLocation] && [$inst getPlacementStatus] eq "PLACED"} {
    $inst setPlacementStatus LOCKED
    lappend locked $inst
  }
}
detailed_placement
foreach inst $locked {
  $inst setPlacementStatus PLACED
}
check_placement -verbose

# Wires of nets whose pins changed or moved
set after [net_pins]
set rerouted 0
dict for {name terms} $after {
  if {[dict exists $before $name] && [dict get $before $name] eq $terms} {
    continue
  }
  set wire [[$block findNet $name] getWire]
  if {$wire ne "NULL"} {
    odb::dbWire_destroy $wire
  }
  incr rerouted
}
utl::info FLW 92 "ECO: $rerouted nets to route again"

# Wires of the changed cells' neighbours
# A routed pin beside a new or moved cell can lose the access point its wire ends on, and the router
# then stops with DRT-1231 (full-05: the SE pin of u_aligner.a5_bytes[16]_reg). Its wires are taken
# up beforehand: every signal net on a cell that lies within a micron of a new, resized or moved cell in
# its own row or the rows next to it.
set changed {}
set rows {}
foreach inst [$block getInsts] {
  if {[[$inst getMaster] isBlock]} {
    continue
  }
  set name [$inst getName]
  lassign [$inst getLocation] x y
  set box [$inst getBBox]
  dict lappend rows [$box yMin] [list [$box xMin] [$box xMax] $inst]
  if {![dict exists $placed $name] || [dict get $placed $name] ne [[$inst getMaster] getName]
      || ![dict exists $placed_at $name] || [dict get $placed_at $name] ne [list $x $y]} {
    lappend changed $inst
  }
}
set reach [$block getDbUnitsPerMicron]
set neighbours {}
foreach inst $changed {
  set box [$inst getBBox]
  set height [expr {[$box yMax] - [$box yMin]}]
  foreach y [list [expr {[$box yMin] - $height}] [$box yMin] [$box yMax]] {
    if {![dict exists $rows $y]} {
      continue
    }
    foreach entry [dict get $rows $y] {
      lassign $entry x_min x_max other
      if {$x_max >= [$box xMin] - $reach && $x_min <= [$box xMax] + $reach} {
        dict set neighbours [$other getName] $other
      }
    }
  }
}
set cleared 0
dict for {name other} $neighbours {
  foreach term [$other getITerms] {
    set net [$term getNet]
    if {$net eq "NULL" || [$net isSpecial] || [$net getSigType] in {POWER GROUND}} {
      continue
    }
    set wire [$net getWire]
    if {$wire ne "NULL"} {
      odb::dbWire_destroy $wire
      incr cleared
    }
  }
}
utl::info FLW 92 "ECO: [llength $changed] cells new, resized or moved, [dict size $neighbours] cells beside them, $cleared more nets to route again"
global_route -end_incremental

write_db $::env(ECO_GLOBAL_ROUTE)
