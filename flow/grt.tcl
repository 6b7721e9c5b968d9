# Global routing and repair on its parasitics

set flow_dir $::env(FLOW_DIR)
source [file join [file dirname [info script]] libs.tcl]
read_db $flow_dir/5_cts.odb
set ::clock_tree_built 1
source [file join [file dirname [info script]] sdc_check.tcl]
set_propagated_clock [all_clocks]

set_dont_use {*x1p*_ASAP7* *xp*_ASAP7* SDF* ICG* DFFHQx4* DFFLQx4* DFFLQN* DHL* DLL*}
source $::env(KIT_DIR)/setRC.tcl
set_wire_rc -clock -layer M5
set_routing_layers -signal $::env(MIN_ROUTING_LAYER)-$::env(MAX_ROUTING_LAYER) -clock M4-$::env(MAX_ROUTING_LAYER)
unset_case_analysis [get_ports scan_en]
unset_case_analysis [get_ports test_mode]

# Routing resources
# M1 carries only the rails and pins. Global routing keeps a quarter of each layer back for the
# detailed router, as the kit's own setting does.
set_global_routing_layer_adjustment $::env(MIN_ROUTING_LAYER)-$::env(MAX_ROUTING_LAYER) $::env(GRT_ADJUSTMENT)

global_route -congestion_iterations 50 -congestion_report_file $flow_dir/reports/grt_congestion.rpt -verbose

# Free-running branch measured on the global routes
# The tree stage balances the mean arrivals of the gated tree (clk) and the free-running branch
# (core_clk_regs) on placement estimates, and their gap is measured again here. Buffers added at this
# point stop the stage, since parasitics already exist: made in odb, they left the estimator with stale
# nets and repair_design stopped with EST-0104, and insert_buffer's legalizer crashed (signal 8 in
# dpl::Opendp::pointOffMacro), both in full-04. The tree stage's balance stands.
source [file join [file dirname [info script]] clock_branches.tcl]
estimate_parasitics -global_routing
set block [ord::get_db_block]
set means [clock_branches::means $block]
set gap [expr {[dict get $means clk] - [dict get $means core_clk_regs]}]
utl::info FLW 63 "grt: [clock_branches::describe $block [list $gap 0]]"

# Port registers against the mean on the global routes
# Trimming them here in a second incremental routing session made repair_design stop with EST-0104
# (inconsistent parasitics state) in run full-02, so the tree stage's trim stands and is only measured.
source [file join [file dirname [info script]] port_clocks.tcl]
utl::info FLW 79 "grt: [port_clocks::describe $block]"

# Repair on global-route parasitics
# The tree's buffers are kept out of repair: in run route-02, setup repair here swapped the free branch's
# trunk (seven delay buffers and the branch root) to SLVT, which moved that branch's registers ahead of
# the gated tree, away from the mean arrival that the port budgets count from.
clock_branches::keep_tree $block
estimate_parasitics -global_routing
# Constraints again on these parasitics
# The SDC takes as its reference the register nearest the mean clock arrival when it is read. Read
# before any parasitics, with both corners loaded, it took one that the extracted wires then put 30 ps
# off the mean: on full-02's final database that showed ingress setup at -154 ps and input hold at
# -13 ps, where sign-off, and the same SDC read after the parasitics, gave -121 and -43 ps.
source [file join [file dirname [info script]] sdc_check.tcl]
set_propagated_clock [all_clocks]
unset_case_analysis [get_ports scan_en]
unset_case_analysis [get_ports test_mode]

# Electrical repair with margin
# The gate copies' test-enable nets run across the staging FIFO (a BUFx24 for up to 119 loads in
# full-02). Routed, they reached 485 ps of slew against the 320 ps limit in full-01, where the global
# routes had passed. Repair here aims 30% under the slew limit and 20% under the capacitance limits.
repair_design -slew_margin 30 -cap_margin 20
if {$::env(REPAIR_SETUP)} {
  repair_timing -setup -setup_margin $::env(SETUP_MARGIN_PS) -repair_tns $::env(REPAIR_TNS_PERCENT) \
    -max_utilization $::env(MAX_UTILIZATION)
}
# Hold repair with the kit's delay cells, as in the cts stage
# The registers that capture a data input get a wider margin. In full-05 to full-07 their hold read +10.0 ps here
# and -16.7 to -17.5 ps at SS (-9.4 ps at TT and FF) once routed and extracted, worst from in_sid[9] to
# u_ingress.skid_sid[9]_reg/D. The input delay counts from the register nearest the mean clock arrival, and on
# full-09b's tree database the choice of that register (two corners, SS alone, FF alone) moved this path by
# 1.1 ps at most, so the fall comes with the routed wires. The margin covers it until a routed database shows
# its cause. A pin's hold uncertainty replaces the clock's, and the constraints are read again by every later
# stage, so this margin holds for this repair only.
unset_dont_use {HB*xp67_ASAP7*}
set input_capture {}
foreach pin [get_fanout -from [get_ports {in_valid in_data* in_keep* in_sid* in_last out_ready desc_credit}] \
             -endpoints_only -flat] {
  if {![$pin is_top_level_port]} {
    lappend input_capture [get_full_name [$pin instance]]/CLK
  }
}
set input_capture [get_pins [lsort -unique $input_capture]]
set_clock_uncertainty -hold [expr {8 + $::env(PORT_HOLD_MARGIN_PS)}] $input_capture
utl::info FLW 154 "grt: hold margin of [expr {$::env(HOLD_MARGIN_PS) + $::env(PORT_HOLD_MARGIN_PS)}] ps at [llength $input_capture] input-capturing registers"
repair_timing -hold -hold_margin $::env(HOLD_MARGIN_PS) -max_utilization $::env(MAX_UTILIZATION)
unset_clock_uncertainty -hold $input_capture
clock_branches::release_tree $block
detailed_placement
check_placement -verbose
global_route -start_incremental
global_route -end_incremental -congestion_report_file $flow_dir/reports/grt_congestion_repaired.rpt
estimate_parasitics -global_routing
set means [clock_branches::means $block]
utl::info FLW 79 "grt: after repair, [port_clocks::describe $block]"
utl::info FLW 74 "grt: after repair, means [dict map {branch value} $means {format %.0f [expr {$value * 1e12}]}] ps"

write_guides $flow_dir/route.guide
write_db $flow_dir/5_1_grt.odb

set ::report_stage grt
set ::parasitics_source -global_routing
source [file join [file dirname [info script]] timing_report.tcl]
