# Engine partition, placed four times in bvh_builder.
# Its port budgets are the project's own and stand in signoff/bvh_engine.toml.
kind = "block"
kit = "asap7"

# planned 26,000 cells; the ceiling is twice that
cells = 52000

[limits]
# share of the 3% static drop per rail: 0.5% inside the engine, 2.5% in the top
ir_drop_pct = 0.5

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

[routing]
top_layer = "M6"
top_supply_layer = "M6"

[power]
macro_mw.fakeram_256x128 = 4.0

# outline fixed at RTL freeze: 156 x 185 um, from 54% utilization
[[goal]]
figure = "die_area_um2"
max = 28860
