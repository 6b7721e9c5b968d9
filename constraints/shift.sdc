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
set_input_delay {*}$core_outside -max 2500 [get_ports scan_in*]
set_input_delay {*}$core_outside -min 0 [get_ports scan_in*]
set_output_delay {*}$core_outside -max 2500 [get_ports scan_out*]
set_output_delay {*}$core_outside -min 0 [get_ports scan_out*]

# Resets
# Through the synchronizer bypass each reset reaches every register of its domain like any other
# tester input.
set_input_delay {*}$core_outside -max 2500 [get_ports core_rst_n]
set_input_delay {*}$core_outside -min 0 [get_ports core_rst_n]
set_input_delay {*}$reference_outside -max 2500 [get_ports ref_rst_n]
set_input_delay {*}$reference_outside -min 0 [get_ports ref_rst_n]
