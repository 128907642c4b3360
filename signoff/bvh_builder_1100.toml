# Top-level sign-off at the 1.1 GHz grade, on the base grade's layout
include = ["signoff/bvh_builder.limits.toml", "signoff/bvh_builder.bumps.toml"]
design = "designs/bvh_builder_1100.json"

# Folder of the engine's views, which -D engine_views=FOLDER changes
[vars]
engine_views = "build/bvh_engine/views"

# Modes hold scan_en by case analysis, which the flow's constraints leave free
[[mode]]
name = "func"
sdc = ["constraints/bvh_builder.sdc"]
vars = { sdc_mode = "func", scan_en_case = "0", func_period = "909" }

[[mode]]
name = "shift"
sdc = ["constraints/bvh_builder.sdc"]
vars = { sdc_mode = "shift", scan_en_case = "1" }

[[macro]]
name = "fakeram_256x128"

# Hardened engine, placed four times, with its own whole sign-off run at this grade
[[macro]]
name = "bvh_engine"
lef = "$engine_views/bvh_engine.lef"
gds = "build/bvh_engine/final.gds"
report = "build/signoff/bvh_engine_1100_full/report.json"
lib = { slow = "$engine_views/bvh_engine_slow.lib", typical = "$engine_views/bvh_engine_typical.lib", fast = "$engine_views/bvh_engine_fast.lib" }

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

[[goal]]
figure = "bench_mprims_per_s"
min = 115

[files]
synth = "build/synth/bvh_builder.v"
def = "build/bvh_builder/final.def"
gds = "build/bvh_builder/final.gds"
