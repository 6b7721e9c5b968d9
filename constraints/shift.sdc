# Catamarca-RAE scan shift, times in ps and loads in fF

# Core clock at the tester's shift rate
create_clock -name core_clk -period 10000 [get_ports core_clk]
set_clock_uncertainty -setup 30 [get_clocks core_clk]
set_clock_uncertainty -hold 8 [get_clocks core_clk]

# Reference clock
create_clock -name ref_clk -period 10000 [get_ports ref_clk]
set_clock_uncertainty -setup 30 [get_clocks ref_clk]
set_clock_uncertainty -hold 8 [get_clocks ref_clk]

# Test controls
# Shift holds scan_en and test_mode high, so the tester drives both resets directly.
set_case_analysis 1 [get_ports scan_en]
set_case_analysis 1 [get_ports test_mode]

source [file join [file dirname [info script]] block.sdc]

# Scan ports, driven and sampled by the tester
# Chains 0 to 6 shift in the core domain and chain 7 in the reference domain.
set_input_delay {*}$core_outside -max 2500 [get_ports {scan_in[0] scan_in[1] scan_in[2] scan_in[3] scan_in[4] scan_in[5] scan_in[6]}]
set_input_delay {*}$core_outside -min 0 [get_ports {scan_in[0] scan_in[1] scan_in[2] scan_in[3] scan_in[4] scan_in[5] scan_in[6]}]
set_output_delay {*}$core_outside -max 2500 [get_ports {scan_out[0] scan_out[1] scan_out[2] scan_out[3] scan_out[4] scan_out[5] scan_out[6]}]
set_output_delay {*}$core_outside -min 0 [get_ports {scan_out[0] scan_out[1] scan_out[2] scan_out[3] scan_out[4] scan_out[5] scan_out[6]}]
set_input_delay {*}$reference_outside -max 2500 [get_ports {scan_in[7]}]
set_input_delay {*}$reference_outside -min 0 [get_ports {scan_in[7]}]
set_output_delay {*}$reference_outside -max 2500 [get_ports {scan_out[7]}]
set_output_delay {*}$reference_outside -min 0 [get_ports {scan_out[7]}]

# Resets
# Through the synchronizer bypass each reset reaches every register of its domain like any other
# tester input.
set_input_delay {*}$core_outside -max 2500 [get_ports core_rst_n]
set_input_delay {*}$core_outside -min 0 [get_ports core_rst_n]
set_input_delay {*}$reference_outside -max 2500 [get_ports ref_rst_n]
set_input_delay {*}$reference_outside -min 0 [get_ports ref_rst_n]

# First synchronizer stages
# In shift, scan_en holds every flip-flop on SI, so the synchronizers' first stages never take the
# raw resets at D. Those D inputs get no hold check here; the functional mode bounds them.
set_false_path -hold -from [get_ports core_rst_n] -to [get_pins u_core_reset_sync.stage1_q_reg/D]
set_false_path -hold -from [get_ports ref_rst_n] -to [get_pins u_ref_reset_sync.stage1_q_reg/D]
