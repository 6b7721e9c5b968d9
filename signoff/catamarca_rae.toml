# Catamarca-RAE sign-off configuration
include = ["signoff/catamarca_rae.limits.toml", "signoff/power_sources.toml"]
design = "design.json"
patience = 4

# The flow's output folder; a trial flow elsewhere is judged with -D flow=FOLDER
[vars]
flow = "build/flow"

[files]
synth = "$flow/synth.v"
odb = "$flow/6_final.odb"
gds = "$flow/6_final.gds"

# Seven-metal stack: the run-time copy of the technology LEF without M8, M9, V7 and V8
[platform]
lef = ["build/kit/asap7_tech_1x_201209.lef", "$FLOW_HOME/platforms/asap7/lef/asap7sc7p5t_28_L_1x_220121a.lef", "$FLOW_HOME/platforms/asap7/lef/asap7sc7p5t_28_SL_1x_220121a.lef"]

# Modes
[[mode]]
name = "func"
sdc = ["constraints/func.sdc"]

[[mode]]
name = "shift"
sdc = ["constraints/shift.sdc"]

# SRAM macros, simulated by the project's own models
[[macro]]
name = "fakeram_256x128"
model = ["tb/models/fakeram_256x128.sv"]

[[macro]]
name = "fakeram7_64x256"
model = ["tb/models/fakeram7_64x256.sv"]

[[macro]]
name = "fakeram_256x64"
model = ["tb/models/fakeram_256x64.sv"]

# Scan chains are stitched after placement
[[inserted]]
hold = { scan_en = 0 }
ports = ["scan_in*", "scan_out*"]
stage = "layout"
reason = "scan flip-flops are swapped in at the floorplan and stitched by location after placement"

# Port budgets beyond the specification's: resets in both modes, scan ports at the ingress budget in
# the functional mode, and the functional budgets kept in shift
[[timing.port]]
name = "*_rst_n"
modes = ["func"]
driver = "BUFx2_ASAP7_75t_L"

[[timing.port]]
name = "*_rst_n"
modes = ["shift"]
input_ns = [0.0, 2.500]
driver = "BUFx2_ASAP7_75t_L"

[[timing.port]]
name = "scan_*"
modes = ["func"]
input_ns = [0.0, 0.400]
output_ns = [0.0, 0.400]
driver = "BUFx2_ASAP7_75t_L"
load_ff = 3

[[timing.port]]
name = "in_*"
modes = ["shift"]
input_ns = [0.0, 0.400]
output_ns = [0.0, 0.400]
driver = "BUFx2_ASAP7_75t_L"
load_ff = 3

[[timing.port]]
name = "out_*"
modes = ["shift"]
input_ns = [0.0, 0.450]
output_ns = [0.0, 0.450]
driver = "BUFx2_ASAP7_75t_L"
load_ff = 3

[[timing.port]]
name = "desc_*"
modes = ["shift"]
input_ns = [0.0, 0.550]
output_ns = [0.0, 0.550]
driver = "BUFx2_ASAP7_75t_L"
load_ff = 6

# Power on the bench's workload run, fed at the points in the included power_sources.toml
[power]
workload = "test=workload"

# Clock-domain crossings and asynchronous inputs
# Sign-off searches the functional mode only, since the shift mode moves nothing but the scan chains.
[[crossing]]
scheme = "reset"
from = ["core_rst_n", "ref_rst_n"]
modes = ["func"]
reason = "each raw reset enters only the first stage of its two-stage synchronizer, which synchronizes assertion and release"

[[crossing]]
scheme = "synchroniser"
from = ["u_ref_timer.tick_toggle_reg"]
reason = "the reference tick is a level that toggles once a microsecond, sampled by a two-stage synchronizer in the core domain"
