# Top-level sign-off
include = "signoff/bvh_builder.limits.toml"
design = "designs/bvh_builder.json"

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

# Hardened engine, placed four times, with its own whole sign-off run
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

# Feed points on the M9 straps under the bumps: each rail has a 16 um pad every 50 um, and
# each pad covers two straps of its net
[power]
sources.VDD = [
  ["M9", 7.5, 25.0], ["M9", 17.5, 25.0], ["M9", 57.5, 25.0], ["M9", 67.5, 25.0], ["M9", 107.5, 25.0], ["M9", 117.5, 25.0],
  ["M9", 157.5, 25.0], ["M9", 167.5, 25.0], ["M9", 207.5, 25.0], ["M9", 217.5, 25.0], ["M9", 257.5, 25.0], ["M9", 267.5, 25.0],
  ["M9", 307.5, 25.0], ["M9", 317.5, 25.0], ["M9", 357.5, 25.0], ["M9", 367.5, 25.0], ["M9", 7.5, 75.0], ["M9", 17.5, 75.0],
  ["M9", 57.5, 75.0], ["M9", 67.5, 75.0], ["M9", 107.5, 75.0], ["M9", 117.5, 75.0], ["M9", 157.5, 75.0], ["M9", 167.5, 75.0],
  ["M9", 207.5, 75.0], ["M9", 217.5, 75.0], ["M9", 257.5, 75.0], ["M9", 267.5, 75.0], ["M9", 307.5, 75.0], ["M9", 317.5, 75.0],
  ["M9", 357.5, 75.0], ["M9", 367.5, 75.0], ["M9", 7.5, 125.0], ["M9", 17.5, 125.0], ["M9", 57.5, 125.0], ["M9", 67.5, 125.0],
  ["M9", 107.5, 125.0], ["M9", 117.5, 125.0], ["M9", 157.5, 125.0], ["M9", 167.5, 125.0], ["M9", 207.5, 125.0], ["M9", 217.5, 125.0],
  ["M9", 257.5, 125.0], ["M9", 267.5, 125.0], ["M9", 307.5, 125.0], ["M9", 317.5, 125.0], ["M9", 357.5, 125.0], ["M9", 367.5, 125.0],
  ["M9", 7.5, 175.0], ["M9", 17.5, 175.0], ["M9", 57.5, 175.0], ["M9", 67.5, 175.0], ["M9", 107.5, 175.0], ["M9", 117.5, 175.0],
  ["M9", 157.5, 175.0], ["M9", 167.5, 175.0], ["M9", 207.5, 175.0], ["M9", 217.5, 175.0], ["M9", 257.5, 175.0], ["M9", 267.5, 175.0],
  ["M9", 307.5, 175.0], ["M9", 317.5, 175.0], ["M9", 357.5, 175.0], ["M9", 367.5, 175.0], ["M9", 7.5, 225.0], ["M9", 17.5, 225.0],
  ["M9", 57.5, 225.0], ["M9", 67.5, 225.0], ["M9", 107.5, 225.0], ["M9", 117.5, 225.0], ["M9", 157.5, 225.0], ["M9", 167.5, 225.0],
  ["M9", 207.5, 225.0], ["M9", 217.5, 225.0], ["M9", 257.5, 225.0], ["M9", 267.5, 225.0], ["M9", 307.5, 225.0], ["M9", 317.5, 225.0],
  ["M9", 357.5, 225.0], ["M9", 367.5, 225.0], ["M9", 7.5, 275.0], ["M9", 17.5, 275.0], ["M9", 57.5, 275.0], ["M9", 67.5, 275.0],
  ["M9", 107.5, 275.0], ["M9", 117.5, 275.0], ["M9", 157.5, 275.0], ["M9", 167.5, 275.0], ["M9", 207.5, 275.0], ["M9", 217.5, 275.0],
  ["M9", 257.5, 275.0], ["M9", 267.5, 275.0], ["M9", 307.5, 275.0], ["M9", 317.5, 275.0], ["M9", 357.5, 275.0], ["M9", 367.5, 275.0],
  ["M9", 7.5, 325.0], ["M9", 17.5, 325.0], ["M9", 57.5, 325.0], ["M9", 67.5, 325.0], ["M9", 107.5, 325.0], ["M9", 117.5, 325.0],
  ["M9", 157.5, 325.0], ["M9", 167.5, 325.0], ["M9", 207.5, 325.0], ["M9", 217.5, 325.0], ["M9", 257.5, 325.0], ["M9", 267.5, 325.0],
  ["M9", 307.5, 325.0], ["M9", 317.5, 325.0], ["M9", 357.5, 325.0], ["M9", 367.5, 325.0], ["M9", 7.5, 375.0], ["M9", 17.5, 375.0],
  ["M9", 57.5, 375.0], ["M9", 67.5, 375.0], ["M9", 107.5, 375.0], ["M9", 117.5, 375.0], ["M9", 157.5, 375.0], ["M9", 167.5, 375.0],
  ["M9", 207.5, 375.0], ["M9", 217.5, 375.0], ["M9", 257.5, 375.0], ["M9", 267.5, 375.0], ["M9", 307.5, 375.0], ["M9", 317.5, 375.0],
  ["M9", 357.5, 375.0], ["M9", 367.5, 375.0],
]
sources.VSS = [
  ["M9", 32.5, 25.0], ["M9", 42.5, 25.0], ["M9", 82.5, 25.0], ["M9", 92.5, 25.0], ["M9", 132.5, 25.0], ["M9", 142.5, 25.0],
  ["M9", 182.5, 25.0], ["M9", 192.5, 25.0], ["M9", 232.5, 25.0], ["M9", 242.5, 25.0], ["M9", 282.5, 25.0], ["M9", 292.5, 25.0],
  ["M9", 332.5, 25.0], ["M9", 342.5, 25.0], ["M9", 382.5, 25.0], ["M9", 392.5, 25.0], ["M9", 32.5, 75.0], ["M9", 42.5, 75.0],
  ["M9", 82.5, 75.0], ["M9", 92.5, 75.0], ["M9", 132.5, 75.0], ["M9", 142.5, 75.0], ["M9", 182.5, 75.0], ["M9", 192.5, 75.0],
  ["M9", 232.5, 75.0], ["M9", 242.5, 75.0], ["M9", 282.5, 75.0], ["M9", 292.5, 75.0], ["M9", 332.5, 75.0], ["M9", 342.5, 75.0],
  ["M9", 382.5, 75.0], ["M9", 392.5, 75.0], ["M9", 32.5, 125.0], ["M9", 42.5, 125.0], ["M9", 82.5, 125.0], ["M9", 92.5, 125.0],
  ["M9", 132.5, 125.0], ["M9", 142.5, 125.0], ["M9", 182.5, 125.0], ["M9", 192.5, 125.0], ["M9", 232.5, 125.0], ["M9", 242.5, 125.0],
  ["M9", 282.5, 125.0], ["M9", 292.5, 125.0], ["M9", 332.5, 125.0], ["M9", 342.5, 125.0], ["M9", 382.5, 125.0], ["M9", 392.5, 125.0],
  ["M9", 32.5, 175.0], ["M9", 42.5, 175.0], ["M9", 82.5, 175.0], ["M9", 92.5, 175.0], ["M9", 132.5, 175.0], ["M9", 142.5, 175.0],
  ["M9", 182.5, 175.0], ["M9", 192.5, 175.0], ["M9", 232.5, 175.0], ["M9", 242.5, 175.0], ["M9", 282.5, 175.0], ["M9", 292.5, 175.0],
  ["M9", 332.5, 175.0], ["M9", 342.5, 175.0], ["M9", 382.5, 175.0], ["M9", 392.5, 175.0], ["M9", 32.5, 225.0], ["M9", 42.5, 225.0],
  ["M9", 82.5, 225.0], ["M9", 92.5, 225.0], ["M9", 132.5, 225.0], ["M9", 142.5, 225.0], ["M9", 182.5, 225.0], ["M9", 192.5, 225.0],
  ["M9", 232.5, 225.0], ["M9", 242.5, 225.0], ["M9", 282.5, 225.0], ["M9", 292.5, 225.0], ["M9", 332.5, 225.0], ["M9", 342.5, 225.0],
  ["M9", 382.5, 225.0], ["M9", 392.5, 225.0], ["M9", 32.5, 275.0], ["M9", 42.5, 275.0], ["M9", 82.5, 275.0], ["M9", 92.5, 275.0],
  ["M9", 132.5, 275.0], ["M9", 142.5, 275.0], ["M9", 182.5, 275.0], ["M9", 192.5, 275.0], ["M9", 232.5, 275.0], ["M9", 242.5, 275.0],
  ["M9", 282.5, 275.0], ["M9", 292.5, 275.0], ["M9", 332.5, 275.0], ["M9", 342.5, 275.0], ["M9", 382.5, 275.0], ["M9", 392.5, 275.0],
  ["M9", 32.5, 325.0], ["M9", 42.5, 325.0], ["M9", 82.5, 325.0], ["M9", 92.5, 325.0], ["M9", 132.5, 325.0], ["M9", 142.5, 325.0],
  ["M9", 182.5, 325.0], ["M9", 192.5, 325.0], ["M9", 232.5, 325.0], ["M9", 242.5, 325.0], ["M9", 282.5, 325.0], ["M9", 292.5, 325.0],
  ["M9", 332.5, 325.0], ["M9", 342.5, 325.0], ["M9", 382.5, 325.0], ["M9", 392.5, 325.0], ["M9", 32.5, 375.0], ["M9", 42.5, 375.0],
  ["M9", 82.5, 375.0], ["M9", 92.5, 375.0], ["M9", 132.5, 375.0], ["M9", 142.5, 375.0], ["M9", 182.5, 375.0], ["M9", 192.5, 375.0],
  ["M9", 232.5, 375.0], ["M9", 242.5, 375.0], ["M9", 282.5, 375.0], ["M9", 292.5, 375.0], ["M9", 332.5, 375.0], ["M9", 342.5, 375.0],
  ["M9", 382.5, 375.0], ["M9", 392.5, 375.0],
]

[files]
synth = "build/synth/bvh_builder.v"
def = "build/bvh_builder/final.def"
gds = "build/bvh_builder/final.gds"
