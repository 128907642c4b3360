"""Monitor keep-out of the top: its square, the wires and vias of a DEF, the shapes of a GDS
and the flow's settings

The requirements reserve a square of 25 x 25 um on the north edge, centred a third of the die
width from the west edge, that holds no cells, no macros and no M1 to M7 routing
(specification, Floorplan). The functions here read what lies in it; check_floorplan.py judges.
"""

import re
import tomllib
from pathlib import Path

SIZE = 25.0
CENTRE_FRACTION = 1.0 / 3.0
LAYERS = [f"M{index}" for index in range(1, 8)]
# Cut layers below M8, whose shapes land on M1 to M7 (V0 is the cells' contact layer)
CUT_LAYERS = [f"V{index}" for index in range(0, 8)]


def square(die):
    """The specified keep-out in um: (x0, y0, x1, y1)."""
    x0, _, x1, y1 = die
    centre = x0 + (x1 - x0) * CENTRE_FRACTION
    return (centre - SIZE / 2, y1 - SIZE, centre + SIZE / 2, y1)


def overlaps(first, second):
    return (min(first[2], second[2]) - max(first[0], second[0]) > 1e-9 and
            min(first[3], second[3]) - max(first[1], second[1]) > 1e-9)


def covers(outer, inner):
    return (outer[0] <= inner[0] + 1e-6 and outer[1] <= inner[1] + 1e-6 and
            outer[2] >= inner[2] - 1e-6 and outer[3] >= inner[3] - 1e-6)


def fmt(rect):
    return "(" + ", ".join(f"{value:.3f}" for value in rect) + ")"


# LEF: default wire widths of the routing layers and the fixed vias' shapes

def read_lef_routing(paths):
    """({layer: default width um}, {via: [(layer, rect um)]}) from LEF files."""
    widths = {}
    vias = {}
    for path in paths:
        text = Path(path).read_text()
        for match in re.finditer(r"^LAYER\s+(\S+)\s*$(.*?)^END\s+\1\s*$", text, re.M | re.S):
            if re.search(r"^\s*TYPE\s+ROUTING\s*;", match[2], re.M):
                width = re.search(r"^\s*WIDTH\s+([\d.]+)\s*;", match[2], re.M)
                if width:
                    widths[match[1]] = float(width[1])
        for match in re.finditer(r"^VIA\s+(\S+)[^\n]*$(.*?)^END\s+\1\s*$", text, re.M | re.S):
            shapes = []
            layer = None
            for line in match[2].splitlines():
                found = re.match(r"\s*LAYER\s+(\S+)\s*;", line)
                if found:
                    layer = found[1]
                    continue
                found = re.match(r"\s*RECT\s+(?:MASK\s+\d+\s+)?(\S+)\s+(\S+)\s+(\S+)\s+(\S+)\s*;", line)
                if found and layer:
                    shapes.append((layer, tuple(float(value) for value in found.groups())))
            vias[match[1]] = shapes
    return widths, vias


# DEF: vias, non-default rules, and every wire, via and patch of NETS and SPECIALNETS

class DefRouting:
    def __init__(self):
        self.units = 1000
        self.die = None
        self.vias = {}
        self.rules = {}
        self.nets = 0
        self.routed = 0
        self.shapes = 0
        self.hits = []
        self.unparsed = []


def _section(text, name):
    match = re.search(rf"^{name}\s+\d+\s*;(.*?)^END\s+{name}\s*$", text, re.M | re.S)
    return match[1] if match else None


def _def_vias(section, units):
    vias = {}
    for statement in section.split(";"):
        tokens = statement.split()
        if len(tokens) < 2 or tokens[0] != "-":
            continue
        name = tokens[1]
        shapes = []
        words = tokens[2:]
        if "VIARULE" in words:
            values = {}
            index = 0
            while index < len(words):
                if words[index] == "+":
                    key = words[index + 1]
                    count = {"VIARULE": 1, "CUTSIZE": 2, "LAYERS": 3, "CUTSPACING": 2, "ENCLOSURE": 4,
                             "ROWCOL": 2, "ORIGIN": 2, "OFFSET": 4, "PATTERN": 1}.get(key)
                    if count is None:
                        raise ValueError(f"via {name}: unknown field {key}")
                    values[key] = words[index + 2:index + 2 + count]
                    index += 2 + count
                else:
                    raise ValueError(f"via {name}: unexpected {words[index]}")
            cut_w, cut_h = (int(value) for value in values["CUTSIZE"])
            space_x, space_y = (int(value) for value in values["CUTSPACING"])
            rows, cols = (int(value) for value in values.get("ROWCOL", ["1", "1"]))
            bottom, cut, top = values["LAYERS"]
            enclosure = [int(value) for value in values["ENCLOSURE"]]
            origin = [int(value) for value in values.get("ORIGIN", ["0", "0"])]
            offset = [int(value) for value in values.get("OFFSET", ["0", "0", "0", "0"])]
            width = cols * cut_w + (cols - 1) * space_x
            height = rows * cut_h + (rows - 1) * space_y
            for layer, (enc_x, enc_y), (off_x, off_y) in (
                    (bottom, enclosure[0:2], offset[0:2]), (top, enclosure[2:4], offset[2:4]), (cut, (0, 0), (0, 0))):
                rect = (-width / 2 - enc_x + off_x + origin[0], -height / 2 - enc_y + off_y + origin[1],
                        width / 2 + enc_x + off_x + origin[0], height / 2 + enc_y + off_y + origin[1])
                shapes.append((layer, tuple(value / units for value in rect)))
        else:
            index = 0
            while index < len(words):
                if words[index] == "+" and words[index + 1] == "RECT":
                    layer = words[index + 2]
                    index += 3
                    if words[index] == "+" and words[index + 1] == "MASK":
                        index += 3
                    numbers = [int(word) / units for word in words[index:index + 8] if word not in "()"]
                    if len(numbers) != 4:
                        raise ValueError(f"via {name}: RECT not read")
                    shapes.append((layer, (min(numbers[0], numbers[2]), min(numbers[1], numbers[3]),
                                           max(numbers[0], numbers[2]), max(numbers[1], numbers[3]))))
                    index += 8
                elif words[index] == "+" and words[index + 1] == "POLYGON":
                    layer = words[index + 2]
                    index += 3
                    points = []
                    while index < len(words) and words[index] != "+":
                        if words[index] not in "()":
                            points.append(int(words[index]) / units)
                        index += 1
                    xs, ys = points[0::2], points[1::2]
                    shapes.append((layer, (min(xs), min(ys), max(xs), max(ys))))
                else:
                    raise ValueError(f"via {name}: unexpected {words[index]}")
        vias[name] = shapes
    return vias


def _def_rules(section, units):
    rules = {}
    if section is None:
        return rules
    for statement in section.split(";"):
        tokens = statement.split()
        if len(tokens) < 2 or tokens[0] != "-":
            continue
        widths = {}
        for index, word in enumerate(tokens):
            if word == "LAYER" and index + 3 < len(tokens) and tokens[index + 2] == "WIDTH":
                widths[tokens[index + 1]] = int(tokens[index + 3]) / units
        rules[tokens[1]] = widths
    return rules


ORIENTS = {"N", "S", "E", "W", "FN", "FS", "FE", "FW"}
NET_FIELDS = {"USE", "SOURCE", "WEIGHT", "PROPERTY", "ORIGINAL", "PATTERN", "ESTCAP", "FIXEDBUMP",
              "FREQUENCY", "XTALK", "VOLTAGE", "SUBNET", "NONDEFAULTRULE", "SHIELDNET", "VPIN", "TYPE"}
ROUTE_KEYS = {"ROUTED", "FIXED", "COVER", "NOSHIELD", "SHIELD"}


def _orient(rect, orient):
    x0, y0, x1, y1 = rect
    if orient in (None, "N"):
        return rect
    turns = {"S": lambda x, y: (-x, -y), "FN": lambda x, y: (-x, y), "FS": lambda x, y: (x, -y),
             "E": lambda x, y: (-y, x), "W": lambda x, y: (y, -x), "FE": lambda x, y: (y, x),
             "FW": lambda x, y: (-y, -x)}[orient]
    ax, ay = turns(x0, y0)
    bx, by = turns(x1, y1)
    return (min(ax, bx), min(ay, by), max(ax, bx), max(ay, by))


def read_def_routing(path, lef_widths, lef_vias, region, layers):
    """Every wire, via and patch on the given layers of the DEF's NETS and SPECIALNETS that
    overlaps the region (um). Returns a DefRouting; its unparsed list names statements that could
    not be read."""
    text = Path(path).read_text()
    result = DefRouting()
    match = re.search(r"UNITS\s+DISTANCE\s+MICRONS\s+(\d+)", text)
    if match:
        result.units = int(match[1])
    units = result.units
    section = _section(text, "VIAS")
    vias = dict(lef_vias)
    if section is not None:
        vias.update(_def_vias(section, units))
    rules = _def_rules(_section(text, "NONDEFAULTRULES"), units)
    wanted = set(layers)

    def hit(net, layer, rect, what):
        result.shapes += 1
        if layer in wanted and overlaps(rect, region):
            result.hits.append((net, layer, rect, what))

    for name, special in (("SPECIALNETS", True), ("NETS", False)):
        section = _section(text, name)
        if section is None:
            continue
        for statement in section.split(";"):
            tokens = statement.split()
            if not tokens:
                continue
            if tokens[0] != "-":
                result.unparsed.append(f"{name}: {' '.join(tokens[:6])}")
                continue
            net = tokens[1].replace("\\", "")
            result.nets += 1
            try:
                _net_shapes(net, tokens, special, units, lef_widths, vias, rules, hit, result)
            except (ValueError, IndexError, KeyError) as error:
                result.unparsed.append(f"{name} {net}: {error}")
    return result


def _net_shapes(net, tokens, special, units, lef_widths, vias, rules, hit, result):
    rule = None
    if "NONDEFAULTRULE" in tokens:
        rule = rules.get(tokens[tokens.index("NONDEFAULTRULE") + 1])
    index = 2
    # skip the connections up to the first field
    while index < len(tokens) and tokens[index] != "+":
        index += 1
    routed = False
    while index < len(tokens):
        if tokens[index] != "+":
            raise ValueError(f"unexpected {tokens[index]}")
        key = tokens[index + 1]
        index += 2
        if key in ROUTE_KEYS:
            if key == "SHIELD":
                index += 1
            routed = True
            index = _route(net, tokens, index, special, units, lef_widths, vias, rule, hit)
        elif key == "RECT" and special:
            layer = tokens[index]
            numbers = []
            index += 1
            while len(numbers) < 4:
                if tokens[index] not in "()":
                    numbers.append(int(tokens[index]) / units)
                index += 1
            hit(net, layer, (min(numbers[0], numbers[2]), min(numbers[1], numbers[3]),
                             max(numbers[0], numbers[2]), max(numbers[1], numbers[3])), "patch")
        elif key == "POLYGON" and special:
            layer = tokens[index]
            index += 1
            points = []
            while index < len(tokens) and tokens[index] != "+":
                if tokens[index] not in "()":
                    points.append(int(tokens[index]) / units)
                index += 1
            xs, ys = points[0::2], points[1::2]
            hit(net, layer, (min(xs), min(ys), max(xs), max(ys)), "polygon")
        elif key in NET_FIELDS:
            index += 1
            while index < len(tokens) and tokens[index] != "+":
                index += 1
        else:
            raise ValueError(f"unknown field + {key}")
    if routed:
        result.routed += 1


def _route(net, tokens, index, special, units, lef_widths, vias, rule, hit):
    """Read one route (its first layer up to the next field) and report its shapes."""
    while True:
        layer = tokens[index]
        index += 1
        width = None
        if special:
            width = int(tokens[index]) / units
            index += 1
        else:
            width = (rule or {}).get(layer, lef_widths.get(layer))
            if width is None:
                raise ValueError(f"no width for layer {layer}")
        # options before the points
        while index < len(tokens):
            word = tokens[index]
            if word == "+" and tokens[index + 1] in ("SHAPE", "STYLE", "MASK"):
                index += 3
            elif word in ("TAPER",):
                index += 1
            elif word in ("TAPERRULE", "STYLE", "MASK"):
                index += 2
            else:
                break
        previous = None
        previous_kind = None
        previous_ext = 0.0
        current_layer = layer
        while index < len(tokens):
            word = tokens[index]
            if word == "(":
                end = tokens.index(")", index)
                values = tokens[index + 1:end]
                x = previous[0] if values[0] == "*" else int(values[0]) / units
                y = previous[1] if values[1] == "*" else int(values[1]) / units
                extension = int(values[2]) / units if len(values) > 2 else (0.0 if special else width / 2)
                if previous is not None and previous_kind in ("point", "via"):
                    half = width / 2
                    x0, y0 = previous[0], previous[1]
                    if x0 == x:
                        low, high = sorted((y0, y))
                        rect = (x - half, low - previous_ext if y0 < y else low - extension,
                                x + half, high + extension if y0 < y else high + previous_ext)
                    elif y0 == y:
                        low, high = sorted((x0, x))
                        rect = (low - previous_ext if x0 < x else low - extension, y - half,
                                high + extension if x0 < x else high + previous_ext, y + half)
                    else:
                        raise ValueError(f"diagonal segment on {current_layer}")
                    hit(net, current_layer, rect, "wire")
                previous = (x, y)
                previous_ext = extension
                previous_kind = "point"
                index = end + 1
            elif word == "MASK":
                index += 2
            elif word == "RECT":
                end = tokens.index(")", index)
                dx0, dy0, dx1, dy1 = (int(value) / units for value in tokens[index + 2:end])
                hit(net, current_layer, (previous[0] + dx0, previous[1] + dy0, previous[0] + dx1, previous[1] + dy1), "patch")
                index = end + 1
            elif word == "VIRTUAL":
                end = tokens.index(")", index)
                values = tokens[index + 2:end]
                previous = (previous[0] if values[0] == "*" else int(values[0]) / units,
                            previous[1] if values[1] == "*" else int(values[1]) / units)
                previous_kind = "virtual"
                index = end + 1
            elif word in ("NEW", "+") or word == ";":
                break
            else:
                via = vias.get(word)
                if via is None:
                    raise ValueError(f"unknown via {word}")
                index += 1
                orient = None
                if index < len(tokens) and tokens[index] in ORIENTS:
                    orient = tokens[index]
                    index += 1
                if previous is None:
                    raise ValueError(f"via {word} without a point")
                for via_layer, rect in via:
                    rect = _orient(rect, orient)
                    hit(net, via_layer, (previous[0] + rect[0], previous[1] + rect[1],
                                         previous[0] + rect[2], previous[1] + rect[3]), f"via {word}")
                # after a via the wire goes on on its other layer
                metals = [via_layer for via_layer, _ in via if via_layer.startswith("M") and via_layer != current_layer]
                if metals:
                    current_layer = metals[-1]
                    if not special:
                        width = (rule or {}).get(current_layer, lef_widths.get(current_layer, width))
                previous_kind = "via"
                previous_ext = 0.0 if special else width / 2
        if index < len(tokens) and tokens[index] == "NEW":
            index += 1
            continue
        return index


# GDS: every shape on the layers of M1 to M7 and their vias inside the square

def read_layer_map(path):
    """{layer name: (GDS layer, datatype)} from the layer map of a KLayout technology file."""
    text = Path(path).read_text()
    found = re.search(r"<layer-map>\s*layer_map\(((?:'[^']*';?)+)\)\s*</layer-map>", text)
    if not found:
        raise ValueError(f"{path}: no layer map")
    layers = {}
    for entry in re.findall(r"'([^']*)'", found[1]):
        name, _, number = entry.partition(":")
        layer, _, datatype = number.strip().partition("/")
        layers[name.strip()] = (int(layer), int(datatype or 0))
    return layers


def gds_shapes(gds, layer_map, names, region):
    """{layer name: [rects um]} of the merged shapes of the GDS's top cell inside the region."""
    import klayout.db as kdb

    layout = kdb.Layout()
    layout.read(str(gds))
    top = layout.top_cell()
    box = kdb.DBox(*region).to_itype(layout.dbu)
    found = {}
    for name in names:
        for suffix in ("", ".PIN"):
            if name + suffix not in layer_map:
                continue
            layer, datatype = layer_map[name + suffix]
            index = layout.find_layer(layer, datatype)
            if index is None:
                continue
            shapes = kdb.Region(top.begin_shapes_rec_touching(index, box))
            shapes.merge()
            inside = shapes & kdb.Region(box)
            rects = [tuple(value for value in (polygon.bbox().to_dtype(layout.dbu).left,
                                               polygon.bbox().to_dtype(layout.dbu).bottom,
                                               polygon.bbox().to_dtype(layout.dbu).right,
                                               polygon.bbox().to_dtype(layout.dbu).top))
                     for polygon in inside.each()]
            if rects:
                found.setdefault(name, []).extend(rects)
    return top.name, found


# The flow's settings: the floorplan file's keep-out, the rectangle that the plan lays and the
# macro stage's blockages

def settings_items(floorplan, plan_script, macros_script, site):
    """[(name, ok, detail)] of the top's keep-out settings."""
    import importlib.util

    settings = tomllib.loads(Path(floorplan).read_text())
    items = []
    keepout = settings.get("keepout")
    outline = settings.get("outline", {})
    if keepout is None or "width" not in outline or "height" not in outline:
        return [("keep_out_settings", False, f"{floorplan} has no [keepout] or no outline")]
    die = (0.0, 0.0, float(outline["width"]), float(outline["height"]))
    wanted = square(die)
    size = keepout.get("size")
    items.append(("keep_out_setting_size", size == SIZE, f"size {size} um, specification {SIZE} um"))
    fraction = keepout.get("center_fraction")
    centre = die[2] * fraction if isinstance(fraction, (int, float)) else None
    items.append(("keep_out_setting_centre", centre is not None and abs(centre - die[2] * CENTRE_FRACTION) <= site[0],
                  f"centre at x {centre if centre is None else round(centre, 3)} um, "
                  f"specification {die[2] * CENTRE_FRACTION:.3f} um (a third of {die[2]:.1f}) within a site"))
    layers = keepout.get("layers")
    items.append(("keep_out_setting_layers", layers == LAYERS, f"blocked layers {layers}, specification {LAYERS}"))

    # The rectangle that the plan writes, from the plan's own function
    spec = importlib.util.spec_from_file_location("top_plan", plan_script)
    module = importlib.util.module_from_spec(spec)
    spec.loader.exec_module(module)
    rect = [float(value) for value in module.place_keepout(keepout, die, site)]
    north = abs(rect[3] - die[3]) < 1e-6
    west, east, below = wanted[0] - rect[0], rect[2] - wanted[2], wanted[1] - rect[1]
    items.append(("keep_out_setting_place", covers(rect, wanted) and north and max(west, east) <= site[0] + 1e-6
                  and below <= site[1] + 1e-6,
                  f"plan lays {fmt(rect)}, specification {fmt(wanted)}: "
                  f"{'touches' if north else 'does not touch'} the north edge, reaches {west:.3f} um west, "
                  f"{east:.3f} um east and {below:.3f} um south of the square (0 to a site, 0 to a row)"))

    # The engines' north row stays below the band
    margin = settings.get("engines", {}).get("north_margin")
    items.append(("keep_out_setting_array", isinstance(margin, (int, float)) and margin >= SIZE,
                  f"engine array {margin} um below the north edge, keep-out {SIZE} um deep"))

    # The macro stage lays a placement blockage over the plan's rectangle, and an obstruction on
    # each of its layers
    code = "\n".join(line.split("#", 1)[0] for line in Path(macros_script).read_text().splitlines())
    placement = re.search(r"^\s*create_blockage\s+-region\s+\$keepout\s*$", code, re.M)
    loop = re.search(r"foreach\s+(\w+)\s+\$keepout_layers\s*\{[^}]*dbObstruction_create\s+\$block\s+"
                     r"\[\$tech\s+findLayer\s+\$(\w+)\]\s+\$keepout_x1\s+\$keepout_y1\s+\$keepout_x2\s+\$keepout_y2",
                     code, re.S)
    loop_ok = bool(loop) and loop[1] == loop[2]
    items.append(("keep_out_setting_blockages", bool(placement) and loop_ok,
                  f"{macros_script}: placement blockage {'laid' if placement else 'missing'}, "
                  f"obstruction on each keep-out layer {'laid' if loop_ok else 'missing'}"))
    return items
