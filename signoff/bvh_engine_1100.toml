# Engine partition sign-off at the 1.1 GHz grade, on the base grade's layout
include = "signoff/bvh_engine.limits.toml"
design = "designs/bvh_engine_1100.json"

# Modes hold scan_en by case analysis, which the flow's constraints leave free
[[mode]]
name = "func"
sdc = ["constraints/bvh_engine.sdc"]
vars = { sdc_mode = "func", scan_en_case = "0", func_period = "909" }

[[mode]]
name = "shift"
sdc = ["constraints/bvh_engine.sdc"]
vars = { sdc_mode = "shift", scan_en_case = "1" }

# Port budgets at 0.909 ns, one set for all four placements. Every port is registered next to
# its pin, so the outside share goes to the top's wires.
[[timing.port]]
name = ["*"]
modes = ["func"]
input_ns = [0.02, 0.50]
output_ns = [-0.05, 0.44]

# The load bus and the scan ports leave more of the cycle to the top's wires
[[timing.port]]
name = ["load_valid", "load_header", "load_data*"]
modes = ["func"]
input_ns = [0.02, 0.67]

[[timing.port]]
name = ["scan_in*"]
modes = ["func"]
input_ns = [0.02, 0.68]

[[timing.port]]
name = ["scan_out*"]
modes = ["func"]
output_ns = [-0.05, 0.66]

[[timing.port]]
name = ["*"]
modes = ["shift"]
input_ns = [0.02, 5.5]
output_ns = [-0.05, 5.5]

[[timing.port]]
name = ["*"]
driver = "BUFx4_ASAP7_75t_L"
load_ff = 8.0

[[macro]]
name = "fakeram_256x128"

# Scan flops are swapped in and stitched by the layout
[[inserted]]
hold = { scan_en = 0 }
ports = ["scan_in*", "scan_out*"]
stage = "layout"
reason = "scan flops replace the flops after the floorplan, and the chains are stitched after the first placement"

# Targets of the grade
[[goal]]
figure = "period_ns"
max = 0.909

[files]
synth = "build/synth/bvh_engine.v"
def = "build/bvh_engine/final.def"
gds = "build/bvh_engine/final.gds"
