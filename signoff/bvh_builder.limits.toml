# Top level of the BVH builder, with four hardened bvh_engine partitions.
kind = "block"
kit = "asap7"

# planned 14,000 cells of the top's own; the ceiling is twice that
cells = 28000

[limits]
# share of the 3% static drop per rail: 2.5% in the top, 0.5% inside each engine
ir_drop_pct = 2.5

[[timing.clock]]
name = "clk"
modes = ["func"]
period_ns = 1.0
uncertainty_ns = [0.010, 0.030]

[[timing.clock]]
name = "clk"
modes = ["shift"]
period_ns = 10.0
uncertainty_ns = [0.010, 0.030]

# task stream from the presort unit
[[timing.port]]
name = ["task_*"]
modes = ["func"]
input_ns = [0.0, 0.4]
output_ns = [0.0, 0.4]

# node stream to the memory writer, across the die
[[timing.port]]
name = ["node_*"]
modes = ["func"]
input_ns = [0.0, 0.5]
output_ns = [0.0, 0.5]

# reset and scan ports in the functional mode
[[timing.port]]
name = ["*"]
modes = ["func"]
input_ns = [0.0, 0.4]
output_ns = [0.0, 0.4]

# every port during scan shift at 100 MHz
[[timing.port]]
name = ["*"]
modes = ["shift"]
input_ns = [0.0, 4.0]
output_ns = [0.0, 4.0]

[[timing.port]]
name = ["*"]
driver = "BUFx4_ASAP7_75t_L"
load_ff = 8.0

[routing]
top_layer = "M7"
top_supply_layer = "M9"

[power]
macro_mw.fakeram_256x128 = 4.0

# sustained throughput of the workload run, 256-entry tasks with two lanes per engine,
# the lane count that the first synthesis set (about 110 million a second with two lanes)
[[goal]]
figure = "bench_mprims_per_s"
min = 105

# outline fixed at RTL freeze: 400 x 413 um
[[goal]]
figure = "die_area_um2"
max = 165200
