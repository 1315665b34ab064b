include = "signoff/pcu_lane.limits.toml"
design = "designs/pcu_lane.json"

[files]
synth = "build/pcu_lane/results/asap7/pcu_lane/base/1_2_yosys.v"
odb = "build/pcu_lane/results/asap7/pcu_lane/base/6_final.odb"
gds = "build/pcu_lane/results/asap7/pcu_lane/base/6_final.gds"

[[mode]]
name = "func"
sdc = ["flow/constraints/pcu_lane.sdc"]

[[mode]]
name = "shift"
sdc = ["flow/constraints/pcu_lane.sdc"]

[[mode]]
name = "mbist"
sdc = ["flow/constraints/pcu_lane.sdc"]

# Partition budgets: the cycle is split evenly at every lane pin, in each mode
[[timing.port]]
name = "*"
modes = ["func", "mbist"]
input_ns = [0.0, 0.4595]
output_ns = [0.0, 0.4595]
driver = "BUFx4_ASAP7_75t_R"
load_ff = 4.0

[[timing.port]]
name = "*"
modes = ["shift"]
input_ns = [0.0, 5.0]
output_ns = [0.0, 5.0]
driver = "BUFx4_ASAP7_75t_R"
load_ff = 4.0

[[macro]]
name = "fakeram_256x128"
model = ["tb/models/fakeram_256x128.v"]

[[macro]]
name = "fakeram_256x64"
model = ["tb/models/fakeram_256x64.v"]

[[inserted]]
hold = { scan_en = 0 }
ports = ["scan_in*", "scan_out*"]
stage = "layout"
reason = "scan flops are swapped and stitched by our own odb script after synthesis"

[power]
workload = "test=workload"
from_ns = "window_full_start_ns"
to_ns = "window_full_end_ns"
