# Setup at SS on the ingress netlist, or on the block's synthesized netlist, with ideal clocks and no wires
set lib_dir $::env(PLATFORM_DIR)/lib/NLDM
foreach group {AO_LVT_SS_nldm_211120.lib.gz INVBUF_LVT_SS_nldm_220122.lib.gz OA_LVT_SS_nldm_211120.lib.gz \
               SIMPLE_LVT_SS_nldm_211120.lib.gz SEQ_LVT_SS_nldm_220123.lib} {
  read_liberty $lib_dir/asap7sc7p5t_$group
}
set block [info exists ::env(DEPTH_NETLIST)]
if {$block} {
  foreach macro {fakeram_256x128 fakeram7_64x256 fakeram_256x64} {
    read_liberty $lib_dir/$macro.lib
  }
  read_verilog $::env(DEPTH_NETLIST)
  link_design catamarca_rae
} else {
  read_verilog $::env(DEPTH_DIR)/ingress.v
  link_design rae_ingress_decode
}

# Clocks: in the unit both clock ports carry the core clock
if {$block} {
  create_clock -name core_clk -period 1000 [get_ports core_clk]
  create_clock -name ref_clk -period 10000 [get_ports ref_clk]
  set_clock_groups -asynchronous -group core_clk -group ref_clk
  set_case_analysis 0 [get_ports {scan_en test_mode}]
} else {
  create_clock -name core_clk -period 1000 [get_ports {clk_free clk}]
  set_case_analysis 0 [get_ports scan_en]
}
set_clock_uncertainty -setup 30 [all_clocks]
set_driving_cell -lib_cell BUFx2_ASAP7_75t_L -pin Y [all_inputs]
set_load 3 [all_outputs]

# The port at its budget. The unit's other inputs come from registers of the neighbouring units.
set_input_delay -clock core_clk 400 [get_ports {in_valid in_data* in_keep* in_sid* in_last}]
if {!$block} {
  set_input_delay -clock core_clk 0 [get_ports {flush_valid flush_sid* sweep_busy fifo_free* desc_free* owed_base* room_* req_hold others_busy rst_n scan_en}]
}

# Worst slack in ps and cells on that path, from any start or from the given starts
proc worst {ends {starts {}}} {
  if {$starts eq ""} {
    set path_ends [find_timing_paths -path_delay max -to $ends]
  } else {
    set path_ends [find_timing_paths -path_delay max -from $starts -to $ends]
  }
  if {[llength $path_ends] == 0} {
    return [list "none" ""]
  }
  set path_end [lindex $path_ends 0]
  set cells 0
  foreach pin [[$path_end path] pins] {
    if {[get_property $pin direction] eq "output"} {
      incr cells
    }
  }
  return [list [format "%.1f" [expr {[$path_end slack] * 1e12}]] $cells]
}

set ports [get_ports {in_valid in_data* in_keep* in_sid* in_last}]
set skid [get_pins u_ingress.skid_valid_reg/CLK]
puts [format "%-24s %8s %6s %8s %6s %8s" endpoint slack cells port cells skid]
foreach {name pattern} {
  ready_heavy_q u_ingress.ready_heavy_q_reg/D
  ready_light_q u_ingress.ready_light_q_reg/D
  i0_first_at_most u_ingress.i0_first_at_most*_reg/D
  i0_first_rem_low u_ingress.i0_first_rem_low*_reg/D
  i0_first_exact u_ingress.i0_first_exact_reg/D
  c1_cost u_ingress.c1_cost*_reg/D
  guess_pending u_ingress.guess_held_reg/D
  i0_first_need u_ingress.i0_first_need*_reg/D
  i0_hx_header_ok u_ingress.i0_hx_header_ok_reg/D
  coalesce_word u_ingress.coalesce_word*_reg/D
  near_full_word u_ingress.near_full_word*_reg/D
} {
  set ends [get_pins -quiet $pattern]
  if {$ends eq ""} {
    puts [format "SLACK %-18s %8s" $name none]
    continue
  }
  lassign [worst $ends] slack cells
  lassign [worst $ends $ports] port_slack port_cells
  lassign [worst $ends $skid] skid_slack skid_cells
  puts [format "SLACK %-18s %8s %6s %8s %6s %8s" $name $slack $cells $port_slack $port_cells $skid_slack]
}
lassign [worst [get_pins u_ingress.*_reg/D]] slack cells
puts [format "SLACK %-18s %8s %6s" any_ingress_register $slack $cells]
set c1 [get_pins u_ingress.c1_*_reg/CLK]
foreach {name pattern} {ready_heavy_q u_ingress.ready_heavy_q_reg/D ready_light_q u_ingress.ready_light_q_reg/D} {
  lassign [worst [get_pins $pattern] $c1] slack cells
  puts [format "FROM_C1 %-16s %8s %6s" $name $slack $cells]
}

report_checks -path_delay max -group_path_count 1 -fields {fanout} -digits 1 -from $ports -to [get_pins u_ingress.ready_light_q_reg/D]
report_checks -path_delay max -group_path_count 1 -digits 1 -from $ports -to [get_pins u_ingress.i0_first_at_most*_reg/D]
report_checks -path_delay max -group_path_count 1 -digits 1 -from $skid -to [get_pins u_ingress.i0_first_at_most*_reg/D]
report_checks -path_delay max -group_path_count 1 -digits 1 -to [get_pins u_ingress.*_reg/D]
