"""Layout picture with the spare cells marked"""

import re
import sys

import pya

settings = {name: globals()[name] for name in ("tech", "def_file", "lefs", "output", "width")}

# Read the routed DEF with the cells' abstracts
technology = pya.Technology()
technology.load(settings["tech"])
options = technology.load_layout_options
options.lefdef_config.lef_files = settings["lefs"].split()
layout = pya.Layout()
layout.read(settings["def_file"], options)
top_cell = layout.top_cell()

# Find each spare cluster's extent from the DEF's components
component = re.compile(r"^\s*-\s+(spare_\d+_\d+)_\w+\s+(\S+)\s+\+\s+\w+\s+\(\s*(-?\d+)\s+(-?\d+)\s*\)")
scale = layout.dbu * 1000.0
clusters = {}
with open(settings["def_file"]) as text:
    for line in text:
        match = component.match(line)
        if not match:
            continue
        name, master, x, y = match.group(1), match.group(2), int(match.group(3)), int(match.group(4))
        cell = layout.cell(master)
        if cell is None:
            sys.exit(f"spare image: no cell {master} in the layout")
        box = pya.Box(round(x / scale), round(y / scale), round(x / scale) + cell.bbox().width(),
                      round(y / scale) + cell.bbox().height())
        clusters[name] = clusters.get(name, pya.Box()) + box
if not clusters:
    sys.exit(f"spare image: no spare cells in {settings['def_file']}")

# Draw each cluster as a filled box, widened so that it shows at the picture's scale
marker = layout.layer(pya.LayerInfo(1000, 0, "spares"))
margin = round(2.0 / layout.dbu)
for box in clusters.values():
    top_cell.shapes(marker).insert(box.enlarged(margin, margin))
print(f"spare image: {len(clusters)} clusters marked")

view = pya.LayoutView()
view.show_layout(layout, False)
view.max_hier()
view.add_missing_layers()
for layer in view.each_layer():
    if layer.source_layer == 1000:
        layer.fill_color = 0xFF2020
        layer.frame_color = 0xFF2020
        layer.dither_pattern = 0
        layer.width = 2
view.set_config("background-color", "#000000")
view.zoom_fit()
width = int(settings["width"])
bbox = top_cell.bbox()
view.save_image(settings["output"], width, round(width * bbox.height() / bbox.width()))
print(f"spare image: wrote {settings['output']}")
