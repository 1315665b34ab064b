# Darlington-PCU eight-lane derivative, top level: the specification's limits
kind = "block"
kit = "asap7"
cells = 30000

[limits]
ir_drop_pct = 2.0

[routing]
top_layer = "M7"
top_supply_layer = "M9"

[timing]
max_delay_ns = 0.919

[[timing.clock]]
name = "clk"
modes = ["shift"]
period_ns = 10.0
uncertainty_ns = [0.008, 0.030]

[[timing.clock]]
name = "clk"
modes = ["func", "mbist"]
period_ns = 0.919
uncertainty_ns = [0.008, 0.030]

[[timing.clock]]
name = "ta_tck"
modes = ["func", "shift", "mbist"]
period_ns = 40.0
uncertainty_ns = [0.008, 0.030]

# sensor stream
[[timing.port]]
name = "sensor_*"
modes = ["func", "mbist"]
input_ns = [0.0, 0.415]
driver = "BUFx4_ASAP7_75t_R"
load_ff = 4.0

# pulse records
[[timing.port]]
name = "rec_*"
modes = ["func", "mbist"]
input_ns = [0.0, 0.415]
output_ns = [0.0, 0.370]
driver = "BUFx4_ASAP7_75t_R"
load_ff = 4.0

# scan shift at 100 MHz
[[timing.port]]
name = "scan_*"
modes = ["shift"]
input_pct = [0.0, 40.0]
output_pct = [0.0, 40.0]
driver = "BUFx4_ASAP7_75t_R"
load_ff = 4.0

# test access at 25 MHz
[[timing.port]]
name = "ta_*"
modes = ["func", "shift", "mbist"]
input_pct = [0.0, 25.0]
output_pct = [0.0, 25.0]
driver = "BUFx4_ASAP7_75t_R"
load_ff = 4.0

[[timing.port]]
name = "*"
input_pct = [0.0, 40.0]
output_pct = [0.0, 40.0]
driver = "BUFx4_ASAP7_75t_R"
load_ff = 4.0

# throughput, from the full-load workload
[[goal]]
figure = "bench_frame_cycles"
max = 1088

[[goal]]
figure = "bench_wells_per_frame"
min = 1024

# outline: 777.6 x 388.8 um, eight lanes in two rows of four at 52% per lane
[[goal]]
figure = "die_area_um2"
max = 305000
