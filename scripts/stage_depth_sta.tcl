# Setup at SS on the aligner, staging FIFO and egress unit, with ideal clocks and no wires
set lib_dir $::env(PLATFORM_DIR)/lib/NLDM
foreach group {AO_LVT_SS_nldm_211120.lib.gz INVBUF_LVT_SS_nldm_220122.lib.gz OA_LVT_SS_nldm_211120.lib.gz \
               SIMPLE_LVT_SS_nldm_211120.lib.gz SEQ_LVT_SS_nldm_220123.lib} {
  read_liberty $lib_dir/asap7sc7p5t_$group
}
read_liberty $lib_dir/fakeram7_64x256.lib
read_verilog $::env(DEPTH_DIR)/stage.v
link_design rae_stage_depth

create_clock -name core_clk -period 1000 [get_ports clk]
set_clock_uncertainty -setup 30 [all_clocks]
set_case_analysis 0 [get_ports scan_en]
set_driving_cell -lib_cell BUFx2_ASAP7_75t_L -pin Y [all_inputs]
set_load 3 [all_outputs]

# The unit's inputs come from registers of the boundary decision and the CRC engines
set_input_delay -clock core_clk 0 [delete_from_list [all_inputs] [get_ports {clk out_ready}]]
set_input_delay -clock core_clk 450 [get_ports out_ready]

# Worst slack in ps, cells on that path and its start, from any start or from the given starts
proc worst {ends {starts {}}} {
  if {$starts eq ""} {
    set path_ends [find_timing_paths -path_delay max -to $ends]
  } else {
    set path_ends [find_timing_paths -path_delay max -from $starts -to $ends]
  }
  if {[llength $path_ends] == 0} {
    return [list "none" "" ""]
  }
  set path_end [lindex $path_ends 0]
  set cells 0
  foreach pin [[$path_end path] pins] {
    if {[get_property $pin direction] eq "output"} {
      incr cells
    }
  }
  # The path's pins run from the endpoint back to the clock source
  set start ""
  foreach pin [[$path_end path] pins] {
    set name [get_full_name $pin]
    if {$name ne "clk"} {
      set start $name
    }
  }
  return [list [format "%.1f" [expr {[$path_end slack] * 1e12}]] $cells $start]
}

set macro_data u_stage_fifo.u_stage_bank*.u_macro/wd_in*
set queue_head [get_pins u_aligner.queue_head*_reg/CLK]
set macro_clock [get_pins u_stage_fifo.u_stage_bank*.u_macro/clk]
puts [format "%-26s %8s %6s  %s" endpoint slack cells start]
foreach {name pattern from} [list \
  bank_write_data     $macro_data {} \
  bank_data_queue     $macro_data $queue_head \
  bank_address        u_stage_fifo.u_stage_bank*.u_macro/addr_in* {} \
  bank_enables        {u_stage_fifo.u_stage_bank*.u_macro/ce_in u_stage_fifo.u_stage_bank*.u_macro/we_in} {} \
  write_register      {u_stage_fifo.gen_hold*_reg/D u_stage_fifo.gen_write*_reg/D u_stage_fifo.bank_write_data*_reg/D} {} \
  write_register_queue {u_stage_fifo.gen_hold*_reg/D u_stage_fifo.gen_write*_reg/D u_stage_fifo.bank_write_data*_reg/D} $queue_head \
  a7_control_60_63    {u_aligner.a7_control[60]_reg/D u_aligner.a7_control[61]_reg/D u_aligner.a7_control[62]_reg/D u_aligner.a7_control[63]_reg/D} {} \
  a7_control          u_aligner.a7_control*_reg/D {} \
  fetch_side          {u_stage_fifo.arrival_side*_reg/D u_stage_fifo.fetch_side*_reg/D} {} \
  head_side           u_stage_fifo.head_side*_reg/D {} \
  head_word           u_stage_fifo.head_word*_reg/D {} \
  head_word_bank_read u_stage_fifo.head_word*_reg/D $macro_clock \
  sideband_strip      u_stage_fifo.gen_side*_reg/D {} \
  stage_fifo_any      u_stage_fifo.*_reg/D {} \
  aligner_any         u_aligner.*_reg/D {} \
  egress_any          u_egress.*_reg/D {} \
] {
  set ends [get_pins -quiet $pattern]
  if {[llength $ends] == 0} {
    puts [format "SLACK %-20s %8s" $name none]
    continue
  }
  lassign [worst $ends $from] slack cells start
  puts [format "SLACK %-20s %8s %6s  %s" $name $slack $cells $start]
}

report_checks -path_delay max -group_path_count 1 -digits 1 -fields {fanout} -to [get_pins $macro_data]
report_checks -path_delay max -group_path_count 1 -digits 1 -fields {fanout} -from $queue_head -to [get_pins -quiet {u_stage_fifo.gen_hold*_reg/D u_stage_fifo.gen_write*_reg/D u_stage_fifo.bank_write_data*_reg/D}]
report_checks -path_delay max -group_path_count 1 -digits 1 -fields {fanout} -to [get_pins {u_aligner.a7_control[60]_reg/D u_aligner.a7_control[61]_reg/D u_aligner.a7_control[62]_reg/D u_aligner.a7_control[63]_reg/D}]
report_checks -path_delay max -group_path_count 1 -digits 1 -fields {fanout} -to [get_pins -quiet {u_stage_fifo.arrival_side*_reg/D u_stage_fifo.fetch_side*_reg/D}]
report_checks -path_delay max -group_path_count 1 -digits 1 -fields {fanout} -to [get_pins u_stage_fifo.*_reg/D]
