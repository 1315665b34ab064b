include = "signoff/pcu_top.limits.toml"
design = "design.json"

# CI points this at the lane it placed itself.
[vars]
lane_views = "build/pcu_lane/results/asap7/pcu_lane/base"

[files]
synth = "build/pcu_top/results/asap7/pcu_top/base/1_2_yosys.v"
odb = "build/pcu_top/results/asap7/pcu_top/base/6_final.odb"
gds = "build/pcu_top/results/asap7/pcu_top/base/6_final.gds"

[[mode]]
name = "func"
sdc = ["flow/constraints/pcu_top.sdc"]

[[mode]]
name = "shift"
sdc = ["flow/constraints/pcu_top.sdc"]

[[mode]]
name = "mbist"
sdc = ["flow/constraints/pcu_top.sdc"]

[[macro]]
name = "fakeram_256x128"
model = ["tb/models/fakeram_256x128.v"]

[[macro]]
name = "fakeram_256x64"
model = ["tb/models/fakeram_256x64.v"]

# Lane, from its placed abstract
[[macro]]
name = "pcu_lane"
lef = "$lane_views/pcu_lane.lef"
gds = "build/pcu_lane/results/asap7/pcu_lane/base/6_final.gds"
lib = { slow = "$lane_views/pcu_lane_slow.lib", typical = "$lane_views/pcu_lane_typical.lib", fast = "$lane_views/pcu_lane_fast.lib" }

# Resets
[[crossing]]
scheme = "reset"
from = ["rst_n"]
reason = "main reset pin, synchronised by u_sync_rst_n into the synchronous reset of every clk register"

[[crossing]]
scheme = "reset"
from = ["ta_trst_n"]
reason = "test access reset pin, asserted asynchronously and released through u_tap/u_reset_sync_tap"

# clk to ta_tck
[[crossing]]
scheme = "synchroniser"
from = ["mbist_done"]
reason = "MBIST done level, synchronised by u_tap/u_sync_mbist_done"

[[crossing]]
scheme = "synchroniser"
from = ["main_in_reset"]
reason = "main-in-reset level, synchronised by u_tap/u_sync_main_in_reset so that test access refuses a start"

[[crossing]]
scheme = "qualified"
from = ["mbist_fail"]
reason = "fail bits are sticky until the next start and are copied on the rise of the synchronised done"

[[crossing]]
scheme = "other"
from = ["status_snapshot", "drops_snapshot"]
reason = "the snapshot changes only on a rising synchronised request and then holds, and test access captures it in a later Capture-DR state, more than two ta_tck periods after the request"

# ta_tck to clk
[[crossing]]
scheme = "synchroniser"
from = ["mbist_request"]
reason = "MBIST start request, one ta_tck period high, synchronised by u_mbist_sched/u_sync_mbist_request"

[[crossing]]
scheme = "synchroniser"
from = ["snapshot_request"]
reason = "status snapshot request level, synchronised by u_status/u_sync_snapshot_request"

[[inserted]]
hold = { scan_en = 0 }
ports = ["scan_in*", "scan_out*"]
stage = "layout"
reason = "scan flops are swapped and stitched by our own odb script after synthesis"

[power]
workload = "test=workload"
from_ns = "window_full_start_ns"
to_ns = "window_full_end_ns"
