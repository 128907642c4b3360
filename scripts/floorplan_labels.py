"""Labels on the floorplan picture of the top"""

import re
import sys
from collections import defaultdict
from pathlib import Path

import pya

# Take the settings that klayout's -rd options give
settings = {name: globals()[name] for name in ("image", "resolution", "def_file", "lefs", "output")}
resolution = float(settings["resolution"])
ORIENTATIONS = {"N": "R0", "FS": "MX", "FN": "MY", "S": "R180"}
BLOCK_MASTERS = ("bvh_engine", "fakeram_256x128")


def fail(message):
    sys.exit(f"floorplan_labels: {message}")


# Read the macro sizes
sizes = {}
for path in settings["lefs"].split():
    text = Path(path).read_text()
    for found in re.finditer(r"^MACRO\s+(\S+)(.*?)^END\s+\1", text, re.M | re.S):
        size = re.search(r"SIZE\s+([\d.]+)\s+BY\s+([\d.]+)", found[2])
        if size:
            sizes[found[1]] = (float(size[1]), float(size[2]))
for master in BLOCK_MASTERS:
    if master not in sizes:
        fail(f"no LEF gives the size of {master}")

# Read the die, the macros, the pins and the keep-out of the routed top
text = Path(settings["def_file"]).read_text()
units = float(re.search(r"UNITS\s+DISTANCE\s+MICRONS\s+(\d+)", text)[1])
die = [float(value) / units for value in
       re.search(r"DIEAREA\s+\(\s*(-?\d+)\s+(-?\d+)\s*\)\s+\(\s*(-?\d+)\s+(-?\d+)\s*\)", text).groups()]
macros = []
pattern = rf"^\s*-\s+(\S+)\s+({'|'.join(BLOCK_MASTERS)})\s+\+\s+(?:FIXED|PLACED)\s+\(\s*(-?\d+)\s+(-?\d+)\s*\)\s+(\S+)"
for found in re.finditer(pattern, text, re.M):
    width, height = sizes[found[2]]
    x, y = float(found[3]) / units, float(found[4]) / units
    macros.append({"name": found[1].replace("\\", ""), "master": found[2], "orient": ORIENTATIONS.get(found[5], found[5]),
                   "box": (x, y, x + width, y + height)})
engines = [macro for macro in macros if macro["master"] == "bvh_engine"]
if len(engines) != 4:
    fail(f"{settings['def_file']} places {len(engines)} engines, not 4")
keepout = None
blockages = re.search(r"^BLOCKAGES\s+\d+\s*;(.*?)^END BLOCKAGES", text, re.M | re.S)
if blockages:
    placement = re.search(r"-\s+PLACEMENT\s+RECT\s+\(\s*(-?\d+)\s+(-?\d+)\s*\)\s+\(\s*(-?\d+)\s+(-?\d+)\s*\)", blockages[1])
    if placement:
        keepout = [float(value) / units for value in placement.groups()]
if keepout is None:
    fail(f"{settings['def_file']} has no placement blockage for the keep-out")
pins = defaultdict(list)
section = re.search(r"^PINS\s+\d+\s*;(.*?)^END PINS", text, re.M | re.S)
for found in re.finditer(r"-\s+(\S+)\s+\+\s+NET[^;]*?\+\s+USE\s+SIGNAL[^;]*?\+\s+(?:FIXED|PLACED)\s+\(\s*(-?\d+)\s+(-?\d+)",
                         section[1], re.S):
    x, y = float(found[2]) / units, float(found[3]) / units
    edge = min((abs(x - die[0]), "west"), (abs(x - die[2]), "east"), (abs(y - die[1]), "south"), (abs(y - die[3]), "north"))[1]
    pins[edge].append((re.sub(r"\[\d+\]$", "", found[1]), x, y))
del text

# Place the viewer's picture on the die. The viewer leaves an equal margin on each side.
view = pya.LayoutView()
index = view.create_layout(True)
layout = view.cellview(index).layout()
view.select_cell(layout.create_cell("floorplan").cell_index(), index)
picture = pya.Image(settings["image"])
if picture.width() == 0:
    fail(f"can't read {settings['image']}")
margin_x = (picture.width() * resolution - (die[2] - die[0])) / 2
margin_y = (picture.height() * resolution - (die[3] - die[1])) / 2
picture.trans = pya.DCplxTrans(resolution, 0, False, pya.DVector(die[0] - margin_x, die[1] - margin_y))
view.insert_image(picture)
print(f"floorplan_labels: picture of {picture.width()} x {picture.height()} pixels, margins {margin_x:.1f} and {margin_y:.1f} um")


def box(corners, label):
    mark = pya.Annotation()
    mark.p1 = pya.DPoint(corners[0], corners[1])
    mark.p2 = pya.DPoint(corners[2], corners[3])
    mark.outline = pya.Annotation.OutlineBox
    mark.style = pya.Annotation.StyleLine
    mark.fmt = ""
    mark.fmt_x = ""
    mark.fmt_y = ""
    view.insert_annotation(mark)
    text = pya.Annotation()
    text.p1 = text.p2 = pya.DPoint((corners[0] + corners[2]) / 2, (corners[1] + corners[3]) / 2)
    text.fmt = label
    text.style = pya.Annotation.StyleLine
    view.insert_annotation(text)


def ruler(start, end, label):
    mark = pya.Annotation()
    mark.p1 = pya.DPoint(*start)
    mark.p2 = pya.DPoint(*end)
    mark.fmt = label
    mark.style = pya.Annotation.StyleArrowBoth
    view.insert_annotation(mark)


def note(point, label):
    text = pya.Annotation()
    text.p1 = text.p2 = pya.DPoint(*point)
    text.fmt = label
    text.style = pya.Annotation.StyleLine
    view.insert_annotation(text)


# Mark the engines, the SRAMs and the keep-out
for macro in macros:
    if macro["master"] == "bvh_engine":
        label = f"{macro['name']} {macro['orient']}"
    else:
        label = macro["name"].replace(".u_macro", "").replace("u_", "").replace(".", " ")
    box(macro["box"], label)
box(keepout, f"keep-out {keepout[2] - keepout[0]:.0f} x {keepout[3] - keepout[1]:.0f} um")

# Measure the channels between the engine rows and columns
west = min(engines, key=lambda engine: engine["box"][0])["box"]
east = max(engines, key=lambda engine: engine["box"][0])["box"]
north = max(engines, key=lambda engine: engine["box"][1])["box"]
south = min(engines, key=lambda engine: engine["box"][1])["box"]
x = east[0] + (east[2] - east[0]) * 0.75
ruler((x, south[3]), (x, north[1]), f"channel {north[1] - south[3]:.1f} um")
y = south[1] + (south[3] - south[1]) * 0.25
ruler((west[2], y), (east[0], y), f"channel {east[0] - west[2]:.1f} um")

# Mark the span of each edge's pins beside the die, and name their ports inside it
for edge, found in pins.items():
    names = sorted({name for name, _, _ in found})
    label = f"{edge}: {len(found)} pins, {' '.join(names)}"
    if edge in ("west", "east"):
        low, high = min(y for _, _, y in found), max(y for _, _, y in found)
        x = die[0] - 6 if edge == "west" else die[2] + 6
        ruler((x, low), (x, high), "")
        note((west[0] + 3, north[1] + 8) if edge == "west" else (east[0] + 3, (low + high) / 2), label)
    else:
        low, high = min(x for _, x, _ in found), max(x for _, x, _ in found)
        y = die[1] - 6 if edge == "south" else die[3] + 6
        ruler((low, y), (high, y), "")
        note((west[0] + 3, south[1] + 8 if edge == "south" else north[3] - 8), label)
    print(f"floorplan_labels: {label}")

view.set_config("grid-visible", "false")
view.set_config("ruler-color", "#ff8000")
view.set_config("background-color", "#000000")
view.max_hier()
view.zoom_box(pya.DBox(die[0] - margin_x, die[1] - margin_y, die[2] + margin_x, die[3] + margin_y))
view.save_image(settings["output"], picture.width() + 200, picture.height() + 200)
print(f"floorplan_labels: wrote {settings['output']} with {len(macros)} macros, the keep-out, 2 channels and "
      f"{len(pins)} pin edges")
