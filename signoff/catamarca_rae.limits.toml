# Catamarca-RAE sign-off limits, from the specification

kind = "block"
kit = "asap7"
cells = 100000

[limits]
ir_drop_pct = 3

[timing]
max_delay_ns = 1.0

# Clocks by mode
[[timing.clock]]
name = "core_clk"
modes = ["func"]
period_ns = 1.0
uncertainty_ns = [0.008, 0.030]

[[timing.clock]]
name = "ref_clk"
modes = ["func"]
period_ns = 10.0
uncertainty_ns = [0.008, 0.030]

[[timing.clock]]
name = "*"
modes = ["shift"]
period_ns = 10.0
uncertainty_ns = [0.008, 0.030]

# Ingress, abutting the TCP transmit engine
[[timing.port]]
name = "in_*"
modes = ["func"]
input_ns = [0.0, 0.400]
output_ns = [0.0, 0.400]
driver = "BUFx2_ASAP7_75t_L"
load_ff = 3

# Egress, abutting the encrypt engine
[[timing.port]]
name = "out_*"
modes = ["func"]
input_ns = [0.0, 0.450]
output_ns = [0.0, 0.450]
driver = "BUFx2_ASAP7_75t_L"
load_ff = 3

# Descriptor port to the distant DMA
[[timing.port]]
name = "desc_*"
modes = ["func"]
input_ns = [0.0, 0.550]
output_ns = [0.0, 0.550]
driver = "BUFx2_ASAP7_75t_L"
load_ff = 6

# Clock sources
[[timing.port]]
name = "*_clk"
modes = ["func", "shift"]
driver = "BUFx4_ASAP7_75t_L"

# Scan ports in shift
[[timing.port]]
name = "scan_*"
modes = ["shift"]
input_ns = [0.0, 2.500]
output_ns = [0.0, 2.500]
driver = "BUFx2_ASAP7_75t_L"
load_ff = 3

[routing]
top_layer = "M7"
top_supply_layer = "M7"

# SRAM power at full load, an estimate
[power]
macro_mw.fakeram_256x128 = 3.0
macro_mw.fakeram7_64x256 = 3.0
macro_mw.fakeram_256x64 = 3.0

# Sustained throughput, one beat per cycle
[[goal]]
figure = "bench_egress_beats_per_kcycle"
min = 990

# Ingress to egress without backpressure
[[goal]]
figure = "bench_max_latency_cycles"
max = 14

# Outline fixed at RTL freeze from the 50% starting utilization: die 328.266 x 206.82 um
[[goal]]
figure = "die_area_um2"
max = 67892
