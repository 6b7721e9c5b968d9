# Catamarca-RAE, read by both modes after their clocks and case analysis

# On-chip variation
set_timing_derate -early -cell_delay 0.95
set_timing_derate -late -cell_delay 1.05
set_timing_derate -early -net_delay 0.95
set_timing_derate -late -net_delay 1.05

# SRAM macros
# Their Liberty views are typical only, so they take twice the cell derate.
set_timing_derate -early -cell_delay 0.90 [get_lib_cells */fakeram*]
set_timing_derate -late -cell_delay 1.10 [get_lib_cells */fakeram*]

# Clock sources
set_driving_cell -lib_cell BUFx4_ASAP7_75t_L -pin Y [get_ports {core_clk ref_clk}]

# Resets and test controls
set_driving_cell -lib_cell BUFx2_ASAP7_75t_L -pin Y [get_ports {core_rst_n ref_rst_n scan_en test_mode}]

# Interface drivers
set_driving_cell -lib_cell BUFx2_ASAP7_75t_L -pin Y [get_ports {in_valid in_data* in_keep* in_sid* in_last}]
set_driving_cell -lib_cell BUFx2_ASAP7_75t_L -pin Y [get_ports out_ready]
set_driving_cell -lib_cell BUFx2_ASAP7_75t_L -pin Y [get_ports desc_credit]
set_driving_cell -lib_cell BUFx2_ASAP7_75t_L -pin Y [get_ports scan_in*]

# Interface loads
set_load 3 [get_ports in_ready]
set_load 3 [get_ports {out_valid out_data* out_keep* out_sid* out_sor out_eor}]
set_load 6 [get_ports {desc_valid desc_data*}]
set_load 3 [get_ports scan_out*]

# Port budgets count from the mean clock arrival at the registers
source /opt/signoff/sdc.tcl
set core_outside [at_mean_arrival core_clk]
set reference_outside [at_mean_arrival ref_clk]

# Ingress, abutting the TCP transmit engine
set_input_delay {*}$core_outside -max 400 [get_ports {in_valid in_data* in_keep* in_sid* in_last}]
set_input_delay {*}$core_outside -min 0 [get_ports {in_valid in_data* in_keep* in_sid* in_last}]
set_output_delay {*}$core_outside -max 400 [get_ports in_ready]
set_output_delay {*}$core_outside -min 0 [get_ports in_ready]

# Egress, abutting the encrypt engine
set_input_delay {*}$core_outside -max 450 [get_ports out_ready]
set_input_delay {*}$core_outside -min 0 [get_ports out_ready]
set_output_delay {*}$core_outside -max 450 [get_ports {out_valid out_data* out_keep* out_sid* out_sor out_eor}]
set_output_delay {*}$core_outside -min 0 [get_ports {out_valid out_data* out_keep* out_sid* out_sor out_eor}]

# Descriptor port to the distant DMA
set_input_delay {*}$core_outside -max 550 [get_ports desc_credit]
set_input_delay {*}$core_outside -min 0 [get_ports desc_credit]
set_output_delay {*}$core_outside -max 550 [get_ports {desc_valid desc_data*}]
set_output_delay {*}$core_outside -min 0 [get_ports {desc_valid desc_data*}]

# Reference tick
# The toggle changes once a microsecond and enters only the first stage of the core-domain
# synchronizer. Its delay is bounded to one core period and hold is not checked across the
# asynchronous clocks.
set_max_delay 1000 -ignore_clock_latency -from [get_pins u_ref_timer.tick_toggle_reg/CLK] -to [get_pins u_idle_flush.u_tick_sync.stage1_q_reg/D]
set_false_path -hold -from [get_pins u_ref_timer.tick_toggle_reg/CLK] -to [get_pins u_idle_flush.u_tick_sync.stage1_q_reg/D]
