"""README picture of the top"""

import re
import sys

import pya

settings = {name: globals()[name] for name in ("tech", "def_file", "lefs", "output", "width")}

# Read the routed DEF without the supply grid
technology = pya.Technology()
technology.load(settings["tech"])
options = technology.load_layout_options
config = options.lefdef_config
config.lef_files = settings["lefs"].split()
config.produce_special_routing = False
config.produce_via_geometry = False
config.produce_labels = False
config.produce_cell_outlines = False
layout = pya.Layout()
print(f"readme image: reading {settings['def_file']}")
layout.read(settings["def_file"], options)
top_cell = layout.top_cell()
micron = round(1.0 / layout.dbu)

# Read the macro sizes from the LEFs, because the abstracts hold no drawn shapes
sizes = {}
for lef in settings["lefs"].split():
    with open(lef) as text:
        master = None
        for line in text:
            words = line.split()
            if words[:1] == ["MACRO"]:
                master = words[1]
            elif words[:1] == ["SIZE"] and master:
                sizes[master] = (round(float(words[1]) * micron), round(float(words[3]) * micron))

# Find the outline, macros, spare clusters, pins and keep-out in the DEF
point = r"\(\s*(-?\d+)\s+(-?\d+)\s*\)"
die_area = re.compile(r"^DIEAREA\s+" + point + r"\s+" + point)
component = re.compile(r"^\s*-\s+(\S+)\s+(\S+)\s+\+\s+(?:FIXED|PLACED)\s+" + point + r"\s+(\w+)")
pin_name = re.compile(r"^\s*-\s+(\S+)\s+\+\s+NET\s+\S+.*USE\s+(\w+)")
pin_place = re.compile(r"\+\s+(?:FIXED|PLACED)\s+" + point)
blockage = re.compile(r"^\s*-\s+PLACEMENT\s+RECT\s+" + point + r"\s+" + point)
def_scale = layout.dbu * 1000.0

def database_units(match, first, count):
    return [round(int(match.group(index)) / def_scale) for index in range(first, first + count)]

die = None
keepout = None
macros = []
spares = {}
pins = []
section = None
signal_pin = None
with open(settings["def_file"]) as text:
    for line in text:
        words = line.split(None, 1)
        keyword = words[0] if words else ""
        if keyword == "DIEAREA":
            die = pya.Box(*database_units(die_area.match(line), 1, 4))
        elif keyword in ("COMPONENTS", "PINS", "BLOCKAGES", "NETS", "SPECIALNETS"):
            section = keyword
        elif keyword == "END":
            section = None
        elif section == "COMPONENTS":
            match = component.match(line)
            if not match or match.group(2) not in sizes:
                continue
            name, master, orient = match.group(1), match.group(2), match.group(5)
            x, y = database_units(match, 3, 2)
            box = pya.Box(x, y, x + sizes[master][0], y + sizes[master][1])
            if master == "bvh_engine" or master.startswith("fakeram"):
                macros.append((name, master, box, orient))
            spare = re.match(r"(spare_\d+_\d+)_", name)
            if spare:
                spares[spare.group(1)] = spares.get(spare.group(1), pya.Box()) + box
        elif section == "PINS":
            match = pin_name.match(line)
            if match:
                signal_pin = match.group(1) if match.group(2) == "SIGNAL" else None
                continue
            match = pin_place.search(line)
            if match and signal_pin:
                pins.append(tuple(database_units(match, 1, 2)))
        elif section == "BLOCKAGES":
            match = blockage.match(line)
            if match:
                keepout = pya.Box(*database_units(match, 1, 4))
print(f"readme image: {len(macros)} macros, {len(spares)} spare clusters, {len(pins)} signal pins")
if die is None or keepout is None or not macros or not spares or not pins:
    sys.exit("readme image: the DEF lacks the outline, keep-out, macros, spare cells or pins")

# Marker layers in drawing order: fill, frame, stipple and frame width
styles = [
    ("routes", 0xE2E2E2, 0xE2E2E2, 0, 0),
    ("engines", 0x2050B0, 0x2050B0, 1, 3),
    ("srams", 0xF2B872, 0x8A4500, 0, 2),
    ("keepout", 0xD00000, 0xD00000, 5, 2),
    ("spares", 0xE000E0, 0xE000E0, 0, 1),
    ("west", 0x008000, 0x008000, 0, 1),
    ("east", 0x008080, 0x008080, 0, 1),
    ("south", 0x906000, 0x906000, 0, 1),
    ("north", 0xD00000, 0xD00000, 0, 1),
    ("outline", 0x606060, 0x606060, 1, 1),
    ("labels", 0x000000, 0xFFFFFF, 1, 1),
]
marker = {name: layout.layer(pya.LayerInfo(1000 + index, 0, name)) for index, (name, *_) in enumerate(styles)}

# Copy the signal routes of M2 to M7 onto one faint layer
for number in (20, 30, 40, 50, 60, 70):
    source = layout.find_layer(pya.LayerInfo(number, 0))
    if source is not None:
        top_cell.shapes(marker["routes"]).insert(top_cell.shapes(source))

# Draw the macros, keep-out, outline and spare clusters
for name, master, box, orient in macros:
    top_cell.shapes(marker["engines" if master == "bvh_engine" else "srams"]).insert(box)
top_cell.shapes(marker["keepout"]).insert(keepout)
top_cell.shapes(marker["outline"]).insert(die)
for box in spares.values():
    top_cell.shapes(marker["spares"]).insert(box.enlarged(2 * micron, 2 * micron))

# Draw each pin as a short tick outside its edge
def pin_side(x, y):
    if x <= die.left + micron:
        return "west"
    if x >= die.right - micron:
        return "east"
    if y <= die.bottom + micron:
        return "south"
    return "north"

tick = 5 * micron
for x, y in pins:
    side = pin_side(x, y)
    if side == "west":
        box = pya.Box(x - tick, y - micron // 2, x, y + micron // 2)
    elif side == "east":
        box = pya.Box(x, y - micron // 2, x + tick, y + micron // 2)
    elif side == "south":
        box = pya.Box(x - micron // 2, y - tick, x + micron // 2, y)
    else:
        box = pya.Box(x - micron // 2, y, x + micron // 2, y + tick)
    top_cell.shapes(marker[side]).insert(box)
counts = {side: sum(1 for x, y in pins if pin_side(x, y) == side) for side in ("west", "east", "south", "north")}
print("readme image: pins " + ", ".join(f"{side} {count}" for side, count in counts.items()))

# Name the macros, keep-out and pin sides
text_size = 7 * micron

def write(label, x, y, size, rotation=pya.Trans.R0, halign=1):
    text = pya.Text(label, pya.Trans(rotation, round(x), round(y)), round(size), 2)
    text.halign = halign
    text.valign = 1
    top_cell.shapes(marker["labels"]).insert(text)

for name, master, box, orient in macros:
    label = name.replace(".u_macro", "").replace(".", "/")
    center = box.center()
    if master == "bvh_engine":
        write(label, center.x, center.y + 5 * micron, text_size * 1.5)
        write("MX" if orient == "FS" else "R0", center.x, center.y - 10 * micron, text_size)
    else:
        parent, leaf = label.rsplit("/", 1)
        write(parent, center.x - 4 * micron, center.y, text_size * 0.7, pya.Trans.R90)
        write(leaf, center.x + 4.5 * micron, center.y, text_size * 0.7, pya.Trans.R90)
write("monitor keep-out", keepout.right + 3 * micron, keepout.center().y, text_size, halign=0)

margin = 36 * micron
south = [x for x, y in pins if pin_side(x, y) == "south"]
write("task stream", die.left - margin / 2, die.center().y, text_size * 1.3, pya.Trans.R90)
write("node output", die.right + margin / 2, die.center().y, text_size * 1.3, pya.Trans.R270)
write("clock, reset, scan", (min(south) + max(south)) / 2, die.bottom - margin / 2, text_size * 1.3)

# Add a key for the spare clusters
key = pya.Box(die.right - 95 * micron, die.bottom - margin // 2 - 3 * micron,
              die.right - 89 * micron, die.bottom - margin // 2 + 3 * micron)
top_cell.shapes(marker["spares"]).insert(key)
write("spare cluster", key.right + 3 * micron, key.center().y, text_size, halign=0)

# Show only the marker layers on a white ground
view = pya.LayoutView()
view.show_layout(layout, False)
view.max_hier()
view.clear_layers()
for name, fill, frame, stipple, width in styles:
    properties = pya.LayerPropertiesNode()
    properties.source = f"{1000 + list(marker).index(name)}/0@1"
    properties.fill_color = fill
    properties.frame_color = frame
    properties.dither_pattern = stipple
    properties.width = width
    view.insert_layer(view.end_layers(), properties)
view.set_config("background-color", "#ffffff")
view.set_config("text-color", "#000000")
view.set_config("text-font", "2")
view.set_config("text-lazy-rendering", "false")
view.set_config("grid-visible", "false")
view.set_config("inst-visible", "false")
view.set_config("ghost-cells-visible", "false")

# Save the die with a margin for the side names
frame = pya.Box(die.left - margin, die.bottom - margin, die.right + margin, die.top + margin // 3)
width = int(settings["width"])
height = round(width * frame.height() / frame.width())
view.save_image_with_options(settings["output"], width, height, 0, 2, 0, pya.DBox(frame) * layout.dbu, False)
print(f"readme image: wrote {settings['output']}, {width} x {height} pixels")
