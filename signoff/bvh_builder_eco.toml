# Top-level sign-off of the engine-index ECO (release 1.2.1, and 1.2.3 on the base of 1.2.2)
include = ["signoff/bvh_builder.limits.toml", "signoff/bvh_builder.bumps.toml"]
name = "bvh_builder_eco"

# Patched copy of the RTL, model and testbench, which make eco-copy writes
design = "build/eco/src/designs/bvh_builder.json"

# Folder of the engine's views, which -D engine_views=FOLDER changes
[vars]
engine_views = "build/bvh_engine/views"

# Modes hold scan_en by case analysis, which the flow's constraints leave free
[[mode]]
name = "func"
sdc = ["constraints/bvh_builder.sdc"]
vars = { sdc_mode = "func", scan_en_case = "0" }

[[mode]]
name = "shift"
sdc = ["constraints/bvh_builder.sdc"]
vars = { sdc_mode = "shift", scan_en_case = "1" }

[[macro]]
name = "fakeram_256x128"

# Hardened engine of the base release, the same since release 1.2, which the ECO does not touch
[[macro]]
name = "bvh_engine"
lef = "$engine_views/bvh_engine.lef"
gds = "build/bvh_engine/final.gds"
report = "build/signoff/bvh_engine_full/report.json"
lib = { slow = "$engine_views/bvh_engine_slow.lib", typical = "$engine_views/bvh_engine_typical.lib", fast = "$engine_views/bvh_engine_fast.lib" }

# Scan flops are swapped in and stitched by the layout
[[inserted]]
hold = { scan_en = 0 }
ports = ["scan_in*", "scan_out*"]
stage = "layout"
reason = "scan flops replace the flops after the floorplan, and the chains are stitched after the first placement"

[files]
synth = "build/eco/synth/bvh_builder.v"
def = "build/bvh_builder_eco/final.def"
gds = "build/bvh_builder_eco/final.gds"

# The ECO against the base release's routed top, which make rebuilds and checks against the release's
# digests before any edit. The patch connects spare gates in their places, so the cells, their
# places and the base layers, the pins, their order, the outline and the clock tree stay, and
# only M1 to M4 and the vias between them may change.
[frozen]
start = "build/bvh_builder/final.def"
keep = ["ports", "pins", "pin_order", "outline", "placement", "base_layers", "clock_tree"]
layers = ["V4", "M5", "V5", "M6", "V6", "M7", "V7", "M8", "V8", "M9"]
reason = "the engine-index ECO is metal-only on the base release's routed top, on M1 to M4 and V1 to V3"

# The ECO's own targets: no cell added, moved, removed or resized, and no more nets rerouted
# than the patch needs: its 12 new nets, the two nets of word[grant][95:94] that now feed the
# selects, the four nets that gain a spare input (~grant[1:0] and word[grant][127:126], routed
# anew where their wiring lies within M1 to M4), the four spare tie nets that lose the inputs
# that the patch takes, and the output nets of the two hold buffers that drove word_data[95:94],
# which the patch removes
[[goal]]
figure = "cells_added"
max = 0

[[goal]]
figure = "cells_moved"
max = 0

[[goal]]
figure = "cells_removed"
max = 0

[[goal]]
figure = "cells_resized"
max = 0

[[goal]]
figure = "nets_rerouted"
max = 24
