# Catamarca-RAE functional mode, times in ps and loads in fF

# Core clock
create_clock -name core_clk -period 1000 [get_ports core_clk]
set_clock_uncertainty -setup 30 [get_clocks core_clk]
set_clock_uncertainty -hold 8 [get_clocks core_clk]

# Reference clock
create_clock -name ref_clk -period 10000 [get_ports ref_clk]
set_clock_uncertainty -setup 30 [get_clocks ref_clk]
set_clock_uncertainty -hold 8 [get_clocks ref_clk]

# Test controls
# Functional operation holds scan shift off and the reset synchronizers in use.
set_case_analysis 0 [get_ports scan_en]
set_case_analysis 0 [get_ports test_mode]

source [file join [file dirname [info script]] block.sdc]

# Core reset
# The raw reset is asynchronous and enters only the first stage of its synchronizer. A zero input
# delay gives the path its start, its delay there is bounded to one core period, and hold is not
# checked across the asynchronous edge.
set_input_delay {*}$core_outside 0 [get_ports core_rst_n]
set_max_delay 1000 -ignore_clock_latency -from [get_ports core_rst_n] -to [get_pins u_core_reset_sync.stage1_q_reg/D]
set_false_path -hold -from [get_ports core_rst_n] -to [get_pins u_core_reset_sync.stage1_q_reg/D]

# Reference reset, bounded the same way into its own synchronizer
set_input_delay {*}$reference_outside 0 [get_ports ref_rst_n]
set_max_delay 1000 -ignore_clock_latency -from [get_ports ref_rst_n] -to [get_pins u_ref_reset_sync.stage1_q_reg/D]
set_false_path -hold -from [get_ports ref_rst_n] -to [get_pins u_ref_reset_sync.stage1_q_reg/D]

# Scan ports
# The ports stay in use, since the cells time SI and drive scan_out whatever scan_en holds. They get
# the ingress budget at the core clock, which the scan links meet like any other path.
# Chains 0 to 6 shift in the core domain and chain 7 in the reference domain.
set_input_delay {*}$core_outside -max 400 [get_ports {scan_in[0] scan_in[1] scan_in[2] scan_in[3] scan_in[4] scan_in[5] scan_in[6]}]
set_input_delay {*}$core_outside -min 0 [get_ports {scan_in[0] scan_in[1] scan_in[2] scan_in[3] scan_in[4] scan_in[5] scan_in[6]}]
set_output_delay {*}$core_outside -max 400 [get_ports {scan_out[0] scan_out[1] scan_out[2] scan_out[3] scan_out[4] scan_out[5] scan_out[6]}]
set_output_delay {*}$core_outside -min 0 [get_ports {scan_out[0] scan_out[1] scan_out[2] scan_out[3] scan_out[4] scan_out[5] scan_out[6]}]
set_input_delay {*}$reference_outside -max 400 [get_ports {scan_in[7]}]
set_input_delay {*}$reference_outside -min 0 [get_ports {scan_in[7]}]
set_output_delay {*}$reference_outside -max 400 [get_ports {scan_out[7]}]
set_output_delay {*}$reference_outside -min 0 [get_ports {scan_out[7]}]
