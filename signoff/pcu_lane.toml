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

# In shift, scan_out leaves a lockup latch half a cycle after the edge, so
# its budget is 4.5 ns inside and 5.5 ns for the next lane's scan_in.
[[timing.port]]
name = "*"
modes = ["shift"]
input_ns = [0.0, 5.0]
output_ns = [0.0, 4.5]
driver = "BUFx4_ASAP7_75t_R"
load_ff = 4.0

[[macro]]
name = "fakeram_256x128"
model = ["tb/models/fakeram_256x128.v"]

[[macro]]
name = "fakeram_256x64"
model = ["tb/models/fakeram_256x64.v"]

[[allow]]
what = "unread_input"
names = ["cfg_addr[10]", "cfg_addr[11]"]
reason = "the port carries the packet's whole 12-bit address field; wells use bits 9:0 and registers bits 7:0, so bits 11:10 are reserved and ignored"

[[allow]]
what = "latch"
names = ["scan_lockup_*"]
reason = "lockup latches at the scan_out pins, open while clk is low, so hold between levels does not rest on the clock trees' skew"

[[inserted]]
hold = { scan_en = 0 }
ports = ["scan_in*", "scan_out*"]
stage = "layout"
reason = "scan flops are swapped and stitched by our own odb script after synthesis"

# The faulty macro model holds one cell of state bank 2 at 1 in every lane,
# so March C- must report that bank in the mbist run.
[[fault]]
name = "stuck_state_cell"
build = "cp tb/models/fakeram_256x128_faulty.v tb/models/fakeram_256x128.v"
fails = "bench:run/test=mbist"

[power]
workload = "test=workload"
from_ns = "window_full_start_ns"
to_ns = "window_full_end_ns"
