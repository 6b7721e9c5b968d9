# Timing repair at the slow and fast corners, with the tree built

set flow_dir $::env(FLOW_DIR)
source [file join [file dirname [info script]] libs.tcl]
read_db $flow_dir/5_0_tree.odb
set block [ord::get_db_block]

set_dont_use {*x1p*_ASAP7* *xp*_ASAP7* SDF* ICG* DFFHQx4* DFFLQx4* DFFLQN* DHL* DLL*}
source $::env(KIT_DIR)/setRC.tcl
set_routing_layers -signal $::env(MIN_ROUTING_LAYER)-$::env(MAX_ROUTING_LAYER) -clock M4-$::env(MAX_ROUTING_LAYER)
set_wire_rc -clock -layer M5

# Constraints again with the tree built
# Port budgets now count from the tree's mean arrival at the registers.
set ::clock_tree_built 1
source [file join [file dirname [info script]] sdc_check.tcl]
set_propagated_clock [all_clocks]
unset_case_analysis [get_ports scan_en]
unset_case_analysis [get_ports test_mode]
estimate_parasitics -placement
# Constraints again on these parasitics
# The SDC takes as its reference the register nearest the mean clock arrival when it is read. Read
# before any parasitics, with both corners loaded, it took one that the extracted wires then put 30 ps
# off the mean: on full-02's final database that showed ingress setup at -154 ps and input hold at
# -13 ps, where sign-off, and the same SDC read after the parasitics, gave -121 and -43 ps.
source [file join [file dirname [info script]] sdc_check.tcl]
set_propagated_clock [all_clocks]
unset_case_analysis [get_ports scan_en]
unset_case_analysis [get_ports test_mode]

# Hold misses before repair, by pin
set hold_endpoints {}
set examples {}
foreach path_end [find_timing_paths -path_delay min -group_path_count 100000 -endpoint_path_count 1 -slack_max 0] {
  set pin [get_full_name [$path_end pin]]
  set kind [lindex [split $pin /] end]
  if {[string match *u_macro* $pin]} {
    set kind sram_[regsub {\[.*} $kind {}]
  }
  dict incr hold_endpoints $kind
  if {[dict get $hold_endpoints $kind] <= 2} {
    lappend examples [$path_end pin]
  }
}
utl::info FLW 65 "before repair: hold misses by pin $hold_endpoints"
foreach pin $examples {
  report_checks -path_delay min -to $pin -format full_clock_expanded -digits 1 >> $flow_dir/reports/cts_hold_examples.txt
}

# Repair
repair_design
if {$::env(REPAIR_SETUP)} {
  repair_timing -setup -setup_margin $::env(SETUP_MARGIN_PS) -repair_tns $::env(REPAIR_TNS_PERCENT) \
    -max_utilization $::env(MAX_UTILIZATION)
}
# Hold repair with the kit's delay cells
# The dont_use list bars every xp drive, the HB delay cells with them. On full-04's tree database hold
# repair alone took 9,438 BUFx2 with them barred and 4,169 HB4xp67 with them free, most of them at the
# staging SRAMs' write-data pins in the channel between the banks (runs/stage-01.rst).
unset_dont_use {HB*xp67_ASAP7*}
repair_timing -hold -hold_margin $::env(HOLD_MARGIN_PS) -max_utilization $::env(MAX_UTILIZATION)
detailed_placement
optimize_mirroring
check_placement -verbose
write_db $flow_dir/5_cts.odb

set ::report_stage cts
set ::parasitics_source -placement
source [file join [file dirname [info script]] timing_report.tcl]
