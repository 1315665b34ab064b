include = "signoff/pcu_top.limits.toml"
design = "design.json"

# CI points this at the lane it placed itself.
[vars]
lane_views = "build/pcu_lane/results/asap7/pcu_lane/base"
top_results = "build/pcu_top/results/asap7/pcu_top/base"

[files]
synth = "$top_results/1_2_yosys.v"
odb = "$top_results/6_final.odb"
gds = "$top_results/6_final.gds"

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
from = ["u_mbist_sched.done"]
reason = "MBIST done level, synchronised by u_tap/u_sync_mbist_done"

[[crossing]]
scheme = "synchroniser"
from = ["main_in_reset"]
reason = "main-in-reset level, synchronised by u_tap/u_sync_main_in_reset so that test access refuses a start"

[[crossing]]
scheme = "qualified"
from = ["u_mbist_sched.fail"]
reason = "fail bits are sticky until the next start and are copied on the rise of the synchronised done"

[[crossing]]
scheme = "other"
from = ["u_status.status_snapshot", "u_status.drops_snapshot"]
reason = "the snapshot changes only on a rising synchronised request and then holds, and test access captures it in a later Capture-DR state, more than two ta_tck periods after the request"

# ta_tck to clk
[[crossing]]
scheme = "synchroniser"
from = ["u_tap.mbist_request"]
reason = "MBIST start request, one ta_tck period high, synchronised by u_mbist_sched/u_sync_mbist_request"

[[crossing]]
scheme = "synchroniser"
from = ["u_tap.snapshot_request"]
reason = "status snapshot request level, synchronised by u_status/u_sync_snapshot_request"

[[inserted]]
hold = { scan_en = 0, "g_lane*/scan_in*" = 0 }
ports = ["scan_in*", "scan_out*"]
stage = "layout"
reason = "scan flops are swapped and stitched by our own odb script after synthesis; the lanes' scan_in pins, tied low in synthesis, are rewired onto the chains and held low here as in synthesis"

# The faulty macro model holds one cell of state bank 2 at 1 in every lane,
# so March C- must report that bank in the mbist run.
[[fault]]
name = "stuck_state_cell"
build = "cp tb/models/fakeram_256x128_faulty.v tb/models/fakeram_256x128.v"
fails = "bench:run/test=mbist"

[power]
# Supply bumps on M9, 50 um apart for each rail: VDD from (25, 25) um and
# VSS from (50, 50) um. Each bump feeds the straps of its net under its
# 16 um pad, at the pad's centre line and 6 um either side.
sources.VDD = [
  ["M9", 19.080, 19.0], ["M9", 19.080, 25.0], ["M9", 19.080, 31.0], ["M9", 31.880, 19.0],
  ["M9", 31.880, 25.0], ["M9", 31.880, 31.0], ["M9", 70.280, 19.0], ["M9", 70.280, 25.0],
  ["M9", 70.280, 31.0], ["M9", 121.480, 19.0], ["M9", 121.480, 25.0], ["M9", 121.480, 31.0],
  ["M9", 172.680, 19.0], ["M9", 172.680, 25.0], ["M9", 172.680, 31.0], ["M9", 223.880, 19.0],
  ["M9", 223.880, 25.0], ["M9", 223.880, 31.0], ["M9", 275.080, 19.0], ["M9", 275.080, 25.0],
  ["M9", 275.080, 31.0], ["M9", 326.280, 19.0], ["M9", 326.280, 25.0], ["M9", 326.280, 31.0],
  ["M9", 377.480, 19.0], ["M9", 377.480, 25.0], ["M9", 377.480, 31.0], ["M9", 428.680, 19.0],
  ["M9", 428.680, 25.0], ["M9", 428.680, 31.0], ["M9", 467.080, 19.0], ["M9", 467.080, 25.0],
  ["M9", 467.080, 31.0], ["M9", 479.880, 19.0], ["M9", 479.880, 25.0], ["M9", 479.880, 31.0],
  ["M9", 518.280, 19.0], ["M9", 518.280, 25.0], ["M9", 518.280, 31.0], ["M9", 531.080, 19.0],
  ["M9", 531.080, 25.0], ["M9", 531.080, 31.0], ["M9", 569.480, 19.0], ["M9", 569.480, 25.0],
  ["M9", 569.480, 31.0], ["M9", 582.280, 19.0], ["M9", 582.280, 25.0], ["M9", 582.280, 31.0],
  ["M9", 620.680, 19.0], ["M9", 620.680, 25.0], ["M9", 620.680, 31.0], ["M9", 19.080, 69.0],
  ["M9", 19.080, 75.0], ["M9", 19.080, 81.0], ["M9", 31.880, 69.0], ["M9", 31.880, 75.0],
  ["M9", 31.880, 81.0], ["M9", 70.280, 69.0], ["M9", 70.280, 75.0], ["M9", 70.280, 81.0],
  ["M9", 121.480, 69.0], ["M9", 121.480, 75.0], ["M9", 121.480, 81.0], ["M9", 172.680, 69.0],
  ["M9", 172.680, 75.0], ["M9", 172.680, 81.0], ["M9", 223.880, 69.0], ["M9", 223.880, 75.0],
  ["M9", 223.880, 81.0], ["M9", 275.080, 69.0], ["M9", 275.080, 75.0], ["M9", 275.080, 81.0],
  ["M9", 326.280, 69.0], ["M9", 326.280, 75.0], ["M9", 326.280, 81.0], ["M9", 377.480, 69.0],
  ["M9", 377.480, 75.0], ["M9", 377.480, 81.0], ["M9", 428.680, 69.0], ["M9", 428.680, 75.0],
  ["M9", 428.680, 81.0], ["M9", 467.080, 69.0], ["M9", 467.080, 75.0], ["M9", 467.080, 81.0],
  ["M9", 479.880, 69.0], ["M9", 479.880, 75.0], ["M9", 479.880, 81.0], ["M9", 518.280, 69.0],
  ["M9", 518.280, 75.0], ["M9", 518.280, 81.0], ["M9", 531.080, 69.0], ["M9", 531.080, 75.0],
  ["M9", 531.080, 81.0], ["M9", 569.480, 69.0], ["M9", 569.480, 75.0], ["M9", 569.480, 81.0],
  ["M9", 582.280, 69.0], ["M9", 582.280, 75.0], ["M9", 582.280, 81.0], ["M9", 620.680, 69.0],
  ["M9", 620.680, 75.0], ["M9", 620.680, 81.0], ["M9", 19.080, 119.0], ["M9", 19.080, 125.0],
  ["M9", 19.080, 131.0], ["M9", 31.880, 119.0], ["M9", 31.880, 125.0], ["M9", 31.880, 131.0],
  ["M9", 70.280, 119.0], ["M9", 70.280, 125.0], ["M9", 70.280, 131.0], ["M9", 121.480, 119.0],
  ["M9", 121.480, 125.0], ["M9", 121.480, 131.0], ["M9", 172.680, 119.0], ["M9", 172.680, 125.0],
  ["M9", 172.680, 131.0], ["M9", 223.880, 119.0], ["M9", 223.880, 125.0], ["M9", 223.880, 131.0],
  ["M9", 275.080, 119.0], ["M9", 275.080, 125.0], ["M9", 275.080, 131.0], ["M9", 326.280, 119.0],
  ["M9", 326.280, 125.0], ["M9", 326.280, 131.0], ["M9", 377.480, 119.0], ["M9", 377.480, 125.0],
  ["M9", 377.480, 131.0], ["M9", 428.680, 119.0], ["M9", 428.680, 125.0], ["M9", 428.680, 131.0],
  ["M9", 467.080, 119.0], ["M9", 467.080, 125.0], ["M9", 467.080, 131.0], ["M9", 479.880, 119.0],
  ["M9", 479.880, 125.0], ["M9", 479.880, 131.0], ["M9", 518.280, 119.0], ["M9", 518.280, 125.0],
  ["M9", 518.280, 131.0], ["M9", 531.080, 119.0], ["M9", 531.080, 125.0], ["M9", 531.080, 131.0],
  ["M9", 569.480, 119.0], ["M9", 569.480, 125.0], ["M9", 569.480, 131.0], ["M9", 582.280, 119.0],
  ["M9", 582.280, 125.0], ["M9", 582.280, 131.0], ["M9", 620.680, 119.0], ["M9", 620.680, 125.0],
  ["M9", 620.680, 131.0], ["M9", 19.080, 169.0], ["M9", 19.080, 175.0], ["M9", 19.080, 181.0],
  ["M9", 31.880, 169.0], ["M9", 31.880, 175.0], ["M9", 31.880, 181.0], ["M9", 70.280, 169.0],
  ["M9", 70.280, 175.0], ["M9", 70.280, 181.0], ["M9", 121.480, 169.0], ["M9", 121.480, 175.0],
  ["M9", 121.480, 181.0], ["M9", 172.680, 169.0], ["M9", 172.680, 175.0], ["M9", 172.680, 181.0],
  ["M9", 223.880, 169.0], ["M9", 223.880, 175.0], ["M9", 223.880, 181.0], ["M9", 275.080, 169.0],
  ["M9", 275.080, 175.0], ["M9", 275.080, 181.0], ["M9", 326.280, 169.0], ["M9", 326.280, 175.0],
  ["M9", 326.280, 181.0], ["M9", 377.480, 169.0], ["M9", 377.480, 175.0], ["M9", 377.480, 181.0],
  ["M9", 428.680, 169.0], ["M9", 428.680, 175.0], ["M9", 428.680, 181.0], ["M9", 467.080, 169.0],
  ["M9", 467.080, 175.0], ["M9", 467.080, 181.0], ["M9", 479.880, 169.0], ["M9", 479.880, 175.0],
  ["M9", 479.880, 181.0], ["M9", 518.280, 169.0], ["M9", 518.280, 175.0], ["M9", 518.280, 181.0],
  ["M9", 531.080, 169.0], ["M9", 531.080, 175.0], ["M9", 531.080, 181.0], ["M9", 569.480, 169.0],
  ["M9", 569.480, 175.0], ["M9", 569.480, 181.0], ["M9", 582.280, 169.0], ["M9", 582.280, 175.0],
  ["M9", 582.280, 181.0], ["M9", 620.680, 169.0], ["M9", 620.680, 175.0], ["M9", 620.680, 181.0],
  ["M9", 19.080, 219.0], ["M9", 19.080, 225.0], ["M9", 19.080, 231.0], ["M9", 31.880, 219.0],
  ["M9", 31.880, 225.0], ["M9", 31.880, 231.0], ["M9", 70.280, 219.0], ["M9", 70.280, 225.0],
  ["M9", 70.280, 231.0], ["M9", 121.480, 219.0], ["M9", 121.480, 225.0], ["M9", 121.480, 231.0],
  ["M9", 172.680, 219.0], ["M9", 172.680, 225.0], ["M9", 172.680, 231.0], ["M9", 223.880, 219.0],
  ["M9", 223.880, 225.0], ["M9", 223.880, 231.0], ["M9", 275.080, 219.0], ["M9", 275.080, 225.0],
  ["M9", 275.080, 231.0], ["M9", 326.280, 219.0], ["M9", 326.280, 225.0], ["M9", 326.280, 231.0],
  ["M9", 377.480, 219.0], ["M9", 377.480, 225.0], ["M9", 377.480, 231.0], ["M9", 428.680, 219.0],
  ["M9", 428.680, 225.0], ["M9", 428.680, 231.0], ["M9", 467.080, 219.0], ["M9", 467.080, 225.0],
  ["M9", 467.080, 231.0], ["M9", 479.880, 219.0], ["M9", 479.880, 225.0], ["M9", 479.880, 231.0],
  ["M9", 518.280, 219.0], ["M9", 518.280, 225.0], ["M9", 518.280, 231.0], ["M9", 531.080, 219.0],
  ["M9", 531.080, 225.0], ["M9", 531.080, 231.0], ["M9", 569.480, 219.0], ["M9", 569.480, 225.0],
  ["M9", 569.480, 231.0], ["M9", 582.280, 219.0], ["M9", 582.280, 225.0], ["M9", 582.280, 231.0],
  ["M9", 620.680, 219.0], ["M9", 620.680, 225.0], ["M9", 620.680, 231.0], ["M9", 19.080, 269.0],
  ["M9", 19.080, 275.0], ["M9", 19.080, 281.0], ["M9", 31.880, 269.0], ["M9", 31.880, 275.0],
  ["M9", 31.880, 281.0], ["M9", 70.280, 269.0], ["M9", 70.280, 275.0], ["M9", 70.280, 281.0],
  ["M9", 121.480, 269.0], ["M9", 121.480, 275.0], ["M9", 121.480, 281.0], ["M9", 172.680, 269.0],
  ["M9", 172.680, 275.0], ["M9", 172.680, 281.0], ["M9", 223.880, 269.0], ["M9", 223.880, 275.0],
  ["M9", 223.880, 281.0], ["M9", 275.080, 269.0], ["M9", 275.080, 275.0], ["M9", 275.080, 281.0],
  ["M9", 326.280, 269.0], ["M9", 326.280, 275.0], ["M9", 326.280, 281.0], ["M9", 377.480, 269.0],
  ["M9", 377.480, 275.0], ["M9", 377.480, 281.0], ["M9", 428.680, 269.0], ["M9", 428.680, 275.0],
  ["M9", 428.680, 281.0], ["M9", 467.080, 269.0], ["M9", 467.080, 275.0], ["M9", 467.080, 281.0],
  ["M9", 479.880, 269.0], ["M9", 479.880, 275.0], ["M9", 479.880, 281.0], ["M9", 518.280, 269.0],
  ["M9", 518.280, 275.0], ["M9", 518.280, 281.0], ["M9", 531.080, 269.0], ["M9", 531.080, 275.0],
  ["M9", 531.080, 281.0], ["M9", 569.480, 269.0], ["M9", 569.480, 275.0], ["M9", 569.480, 281.0],
  ["M9", 582.280, 269.0], ["M9", 582.280, 275.0], ["M9", 582.280, 281.0], ["M9", 620.680, 269.0],
  ["M9", 620.680, 275.0], ["M9", 620.680, 281.0], ["M9", 19.080, 319.0], ["M9", 19.080, 325.0],
  ["M9", 19.080, 331.0], ["M9", 31.880, 319.0], ["M9", 31.880, 325.0], ["M9", 31.880, 331.0],
  ["M9", 70.280, 319.0], ["M9", 70.280, 325.0], ["M9", 70.280, 331.0], ["M9", 121.480, 319.0],
  ["M9", 121.480, 325.0], ["M9", 121.480, 331.0], ["M9", 172.680, 319.0], ["M9", 172.680, 325.0],
  ["M9", 172.680, 331.0], ["M9", 223.880, 319.0], ["M9", 223.880, 325.0], ["M9", 223.880, 331.0],
  ["M9", 275.080, 319.0], ["M9", 275.080, 325.0], ["M9", 275.080, 331.0], ["M9", 326.280, 319.0],
  ["M9", 326.280, 325.0], ["M9", 326.280, 331.0], ["M9", 377.480, 319.0], ["M9", 377.480, 325.0],
  ["M9", 377.480, 331.0], ["M9", 428.680, 319.0], ["M9", 428.680, 325.0], ["M9", 428.680, 331.0],
  ["M9", 467.080, 319.0], ["M9", 467.080, 325.0], ["M9", 467.080, 331.0], ["M9", 479.880, 319.0],
  ["M9", 479.880, 325.0], ["M9", 479.880, 331.0], ["M9", 518.280, 319.0], ["M9", 518.280, 325.0],
  ["M9", 518.280, 331.0], ["M9", 531.080, 319.0], ["M9", 531.080, 325.0], ["M9", 531.080, 331.0],
  ["M9", 569.480, 319.0], ["M9", 569.480, 325.0], ["M9", 569.480, 331.0], ["M9", 582.280, 319.0],
  ["M9", 582.280, 325.0], ["M9", 582.280, 331.0], ["M9", 620.680, 319.0], ["M9", 620.680, 325.0],
  ["M9", 620.680, 331.0],
]
sources.VSS = [
  ["M9", 54.280, 44.0], ["M9", 54.280, 50.0], ["M9", 54.280, 56.0], ["M9", 92.680, 44.0],
  ["M9", 92.680, 50.0], ["M9", 92.680, 56.0], ["M9", 105.480, 44.0], ["M9", 105.480, 50.0],
  ["M9", 105.480, 56.0], ["M9", 143.880, 44.0], ["M9", 143.880, 50.0], ["M9", 143.880, 56.0],
  ["M9", 156.680, 44.0], ["M9", 156.680, 50.0], ["M9", 156.680, 56.0], ["M9", 195.080, 44.0],
  ["M9", 195.080, 50.0], ["M9", 195.080, 56.0], ["M9", 207.880, 44.0], ["M9", 207.880, 50.0],
  ["M9", 207.880, 56.0], ["M9", 246.280, 44.0], ["M9", 246.280, 50.0], ["M9", 246.280, 56.0],
  ["M9", 297.480, 44.0], ["M9", 297.480, 50.0], ["M9", 297.480, 56.0], ["M9", 348.680, 44.0],
  ["M9", 348.680, 50.0], ["M9", 348.680, 56.0], ["M9", 399.880, 44.0], ["M9", 399.880, 50.0],
  ["M9", 399.880, 56.0], ["M9", 451.080, 44.0], ["M9", 451.080, 50.0], ["M9", 451.080, 56.0],
  ["M9", 502.280, 44.0], ["M9", 502.280, 50.0], ["M9", 502.280, 56.0], ["M9", 553.480, 44.0],
  ["M9", 553.480, 50.0], ["M9", 553.480, 56.0], ["M9", 604.680, 44.0], ["M9", 604.680, 50.0],
  ["M9", 604.680, 56.0], ["M9", 643.080, 44.0], ["M9", 643.080, 50.0], ["M9", 643.080, 56.0],
  ["M9", 655.880, 44.0], ["M9", 655.880, 50.0], ["M9", 655.880, 56.0], ["M9", 54.280, 94.0],
  ["M9", 54.280, 100.0], ["M9", 54.280, 106.0], ["M9", 92.680, 94.0], ["M9", 92.680, 100.0],
  ["M9", 92.680, 106.0], ["M9", 105.480, 94.0], ["M9", 105.480, 100.0], ["M9", 105.480, 106.0],
  ["M9", 143.880, 94.0], ["M9", 143.880, 100.0], ["M9", 143.880, 106.0], ["M9", 156.680, 94.0],
  ["M9", 156.680, 100.0], ["M9", 156.680, 106.0], ["M9", 195.080, 94.0], ["M9", 195.080, 100.0],
  ["M9", 195.080, 106.0], ["M9", 207.880, 94.0], ["M9", 207.880, 100.0], ["M9", 207.880, 106.0],
  ["M9", 246.280, 94.0], ["M9", 246.280, 100.0], ["M9", 246.280, 106.0], ["M9", 297.480, 94.0],
  ["M9", 297.480, 100.0], ["M9", 297.480, 106.0], ["M9", 348.680, 94.0], ["M9", 348.680, 100.0],
  ["M9", 348.680, 106.0], ["M9", 399.880, 94.0], ["M9", 399.880, 100.0], ["M9", 399.880, 106.0],
  ["M9", 451.080, 94.0], ["M9", 451.080, 100.0], ["M9", 451.080, 106.0], ["M9", 502.280, 94.0],
  ["M9", 502.280, 100.0], ["M9", 502.280, 106.0], ["M9", 553.480, 94.0], ["M9", 553.480, 100.0],
  ["M9", 553.480, 106.0], ["M9", 604.680, 94.0], ["M9", 604.680, 100.0], ["M9", 604.680, 106.0],
  ["M9", 643.080, 94.0], ["M9", 643.080, 100.0], ["M9", 643.080, 106.0], ["M9", 655.880, 94.0],
  ["M9", 655.880, 100.0], ["M9", 655.880, 106.0], ["M9", 54.280, 144.0], ["M9", 54.280, 150.0],
  ["M9", 54.280, 156.0], ["M9", 92.680, 144.0], ["M9", 92.680, 150.0], ["M9", 92.680, 156.0],
  ["M9", 105.480, 144.0], ["M9", 105.480, 150.0], ["M9", 105.480, 156.0], ["M9", 143.880, 144.0],
  ["M9", 143.880, 150.0], ["M9", 143.880, 156.0], ["M9", 156.680, 144.0], ["M9", 156.680, 150.0],
  ["M9", 156.680, 156.0], ["M9", 195.080, 144.0], ["M9", 195.080, 150.0], ["M9", 195.080, 156.0],
  ["M9", 207.880, 144.0], ["M9", 207.880, 150.0], ["M9", 207.880, 156.0], ["M9", 246.280, 144.0],
  ["M9", 246.280, 150.0], ["M9", 246.280, 156.0], ["M9", 297.480, 144.0], ["M9", 297.480, 150.0],
  ["M9", 297.480, 156.0], ["M9", 348.680, 144.0], ["M9", 348.680, 150.0], ["M9", 348.680, 156.0],
  ["M9", 399.880, 144.0], ["M9", 399.880, 150.0], ["M9", 399.880, 156.0], ["M9", 451.080, 144.0],
  ["M9", 451.080, 150.0], ["M9", 451.080, 156.0], ["M9", 502.280, 144.0], ["M9", 502.280, 150.0],
  ["M9", 502.280, 156.0], ["M9", 553.480, 144.0], ["M9", 553.480, 150.0], ["M9", 553.480, 156.0],
  ["M9", 604.680, 144.0], ["M9", 604.680, 150.0], ["M9", 604.680, 156.0], ["M9", 643.080, 144.0],
  ["M9", 643.080, 150.0], ["M9", 643.080, 156.0], ["M9", 655.880, 144.0], ["M9", 655.880, 150.0],
  ["M9", 655.880, 156.0], ["M9", 54.280, 194.0], ["M9", 54.280, 200.0], ["M9", 54.280, 206.0],
  ["M9", 92.680, 194.0], ["M9", 92.680, 200.0], ["M9", 92.680, 206.0], ["M9", 105.480, 194.0],
  ["M9", 105.480, 200.0], ["M9", 105.480, 206.0], ["M9", 143.880, 194.0], ["M9", 143.880, 200.0],
  ["M9", 143.880, 206.0], ["M9", 156.680, 194.0], ["M9", 156.680, 200.0], ["M9", 156.680, 206.0],
  ["M9", 195.080, 194.0], ["M9", 195.080, 200.0], ["M9", 195.080, 206.0], ["M9", 207.880, 194.0],
  ["M9", 207.880, 200.0], ["M9", 207.880, 206.0], ["M9", 246.280, 194.0], ["M9", 246.280, 200.0],
  ["M9", 246.280, 206.0], ["M9", 297.480, 194.0], ["M9", 297.480, 200.0], ["M9", 297.480, 206.0],
  ["M9", 348.680, 194.0], ["M9", 348.680, 200.0], ["M9", 348.680, 206.0], ["M9", 399.880, 194.0],
  ["M9", 399.880, 200.0], ["M9", 399.880, 206.0], ["M9", 451.080, 194.0], ["M9", 451.080, 200.0],
  ["M9", 451.080, 206.0], ["M9", 502.280, 194.0], ["M9", 502.280, 200.0], ["M9", 502.280, 206.0],
  ["M9", 553.480, 194.0], ["M9", 553.480, 200.0], ["M9", 553.480, 206.0], ["M9", 604.680, 194.0],
  ["M9", 604.680, 200.0], ["M9", 604.680, 206.0], ["M9", 643.080, 194.0], ["M9", 643.080, 200.0],
  ["M9", 643.080, 206.0], ["M9", 655.880, 194.0], ["M9", 655.880, 200.0], ["M9", 655.880, 206.0],
  ["M9", 54.280, 244.0], ["M9", 54.280, 250.0], ["M9", 54.280, 256.0], ["M9", 92.680, 244.0],
  ["M9", 92.680, 250.0], ["M9", 92.680, 256.0], ["M9", 105.480, 244.0], ["M9", 105.480, 250.0],
  ["M9", 105.480, 256.0], ["M9", 143.880, 244.0], ["M9", 143.880, 250.0], ["M9", 143.880, 256.0],
  ["M9", 156.680, 244.0], ["M9", 156.680, 250.0], ["M9", 156.680, 256.0], ["M9", 195.080, 244.0],
  ["M9", 195.080, 250.0], ["M9", 195.080, 256.0], ["M9", 207.880, 244.0], ["M9", 207.880, 250.0],
  ["M9", 207.880, 256.0], ["M9", 246.280, 244.0], ["M9", 246.280, 250.0], ["M9", 246.280, 256.0],
  ["M9", 297.480, 244.0], ["M9", 297.480, 250.0], ["M9", 297.480, 256.0], ["M9", 348.680, 244.0],
  ["M9", 348.680, 250.0], ["M9", 348.680, 256.0], ["M9", 399.880, 244.0], ["M9", 399.880, 250.0],
  ["M9", 399.880, 256.0], ["M9", 451.080, 244.0], ["M9", 451.080, 250.0], ["M9", 451.080, 256.0],
  ["M9", 502.280, 244.0], ["M9", 502.280, 250.0], ["M9", 502.280, 256.0], ["M9", 553.480, 244.0],
  ["M9", 553.480, 250.0], ["M9", 553.480, 256.0], ["M9", 604.680, 244.0], ["M9", 604.680, 250.0],
  ["M9", 604.680, 256.0], ["M9", 643.080, 244.0], ["M9", 643.080, 250.0], ["M9", 643.080, 256.0],
  ["M9", 655.880, 244.0], ["M9", 655.880, 250.0], ["M9", 655.880, 256.0], ["M9", 54.280, 294.0],
  ["M9", 54.280, 300.0], ["M9", 54.280, 306.0], ["M9", 92.680, 294.0], ["M9", 92.680, 300.0],
  ["M9", 92.680, 306.0], ["M9", 105.480, 294.0], ["M9", 105.480, 300.0], ["M9", 105.480, 306.0],
  ["M9", 143.880, 294.0], ["M9", 143.880, 300.0], ["M9", 143.880, 306.0], ["M9", 156.680, 294.0],
  ["M9", 156.680, 300.0], ["M9", 156.680, 306.0], ["M9", 195.080, 294.0], ["M9", 195.080, 300.0],
  ["M9", 195.080, 306.0], ["M9", 207.880, 294.0], ["M9", 207.880, 300.0], ["M9", 207.880, 306.0],
  ["M9", 246.280, 294.0], ["M9", 246.280, 300.0], ["M9", 246.280, 306.0], ["M9", 297.480, 294.0],
  ["M9", 297.480, 300.0], ["M9", 297.480, 306.0], ["M9", 348.680, 294.0], ["M9", 348.680, 300.0],
  ["M9", 348.680, 306.0], ["M9", 399.880, 294.0], ["M9", 399.880, 300.0], ["M9", 399.880, 306.0],
  ["M9", 451.080, 294.0], ["M9", 451.080, 300.0], ["M9", 451.080, 306.0], ["M9", 502.280, 294.0],
  ["M9", 502.280, 300.0], ["M9", 502.280, 306.0], ["M9", 553.480, 294.0], ["M9", 553.480, 300.0],
  ["M9", 553.480, 306.0], ["M9", 604.680, 294.0], ["M9", 604.680, 300.0], ["M9", 604.680, 306.0],
  ["M9", 643.080, 294.0], ["M9", 643.080, 300.0], ["M9", 643.080, 306.0], ["M9", 655.880, 294.0],
  ["M9", 655.880, 300.0], ["M9", 655.880, 306.0],
]
workload = "test=workload"
from_ns = "window_full_start_ns"
to_ns = "window_full_end_ns"
