# Setup on the tree database, placement estimate against global routes
# Both readings take the tree stage's database before any setup repair, at the slow corner, with the SDC
# read again on each set of parasitics as the later stages do.

set flow_dir $::env(FLOW_DIR)
source [file join [file dirname [info script]] libs.tcl]
read_db $flow_dir/5_0_tree.odb
source $::env(KIT_DIR)/setRC.tcl
set_wire_rc -clock -layer M5
set_routing_layers -signal $::env(MIN_ROUTING_LAYER)-$::env(MAX_ROUTING_LAYER) -clock M4-$::env(MAX_ROUTING_LAYER)
set ::clock_tree_built 1

proc reading {source} {
  set count 0
  set total 0.0
  set worst 0.0
  set worst_pin {}
  foreach path_end [find_timing_paths -path_delay max -group_path_count 1000000 -endpoint_path_count 1 -slack_max 0] {
    incr count
    set slack [$path_end slack]
    set total [expr {$total + $slack}]
    if {$slack < $worst} {
      set worst $slack
      set worst_pin [get_full_name [$path_end pin]]
    }
  }
  utl::info FLW 93 "$source: WNS [sta::format_time $worst 1] ps, TNS [sta::format_time $total 1] ps,\
    $count endpoints, worst $worst_pin"
  report_checks -path_delay max -group_path_count 5 -format full_clock_expanded -digits 1 \
    > $::env(FLOW_DIR)/reports/estimate_compare_$source.txt
}

set sdc_check [file join [file dirname [info script]] sdc_check.tcl]
foreach source {placement global_routing} {
  if {$source eq "global_routing"} {
    set_global_routing_layer_adjustment $::env(MIN_ROUTING_LAYER)-$::env(MAX_ROUTING_LAYER) $::env(GRT_ADJUSTMENT)
    global_route -congestion_iterations 50
  }
  estimate_parasitics -$source
  source $sdc_check
  set_propagated_clock [all_clocks]
  unset_case_analysis [get_ports scan_en]
  unset_case_analysis [get_ports test_mode]
  reading $source
}
