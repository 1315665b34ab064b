# Darlington-PCU eight-lane derivative, lane partition: the specification's limits
kind = "block"
kit = "asap7"
cells = 54000

[limits]
ir_drop_pct = 1.0

[routing]
top_layer = "M6"
top_supply_layer = "M6"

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

[power]
macro_mw.fakeram_256x128 = 3.0
macro_mw.fakeram_256x64 = 1.8

# outline: 184.464 x 183.60 um for two rows of four, 52% utilisation
[[goal]]
figure = "die_area_um2"
max = 34200
