"""Floorplan, macro slots and pin places of one level"""

import argparse
import math
import re
import sys
import tomllib
from pathlib import Path

GRID = 0.001


def snap_down(value, step, origin=0.0):
    return origin + math.floor((value - origin) / step + 1e-6) * step


def snap_up(value, step, origin=0.0):
    return origin + math.ceil((value - origin) / step - 1e-6) * step


def on_step(value, step, origin=0.0):
    ratio = (value - origin) / step
    return abs(ratio - round(ratio)) < 1e-4


def read_tracks(path):
    tracks = {}
    pattern = re.compile(r"make_tracks\s+(\S+)\s+-x_offset\s+(\S+)\s+-x_pitch\s+(\S+)"
                         r"\s+-y_offset\s+(\S+)\s+-y_pitch\s+(\S+)")
    for line in path.read_text().splitlines():
        found = pattern.search(line)
        if found and found.group(1) not in tracks:
            layer, x_offset, x_pitch, y_offset, y_pitch = found.groups()
            tracks[layer] = {"x": (float(x_offset), float(x_pitch)),
                             "y": (float(y_offset), float(y_pitch))}
    return tracks


def read_site(lef_path, site_name):
    text = lef_path.read_text()
    found = re.search(rf"SITE\s+{site_name}\b.*?SIZE\s+(\S+)\s+BY\s+(\S+)\s*;", text, re.S)
    if not found:
        sys.exit(f"plan: site {site_name} not found in {lef_path}")
    return float(found.group(1)), float(found.group(2))


def read_macro(lef_path, master):
    text = lef_path.read_text()
    body = re.search(rf"MACRO\s+{master}\b(.*?)END\s+{master}\b", text, re.S)
    if not body:
        sys.exit(f"plan: macro {master} not found in {lef_path}")
    width, height = map(float, re.search(r"SIZE\s+(\S+)\s+BY\s+(\S+)\s*;", body.group(1)).groups())
    pin_centers = []
    for pin in re.finditer(r"PIN\s+(\S+)(.*?)END\s+\1", body.group(1), re.S):
        if re.search(r"USE\s+(POWER|GROUND)", pin.group(2)):
            continue
        for rect in re.finditer(r"RECT\s+(\S+)\s+(\S+)\s+(\S+)\s+(\S+)", pin.group(2)):
            y_low, y_high = float(rect.group(2)), float(rect.group(4))
            pin_centers.append((y_low + y_high) / 2)
    return width, height, pin_centers


def read_ports(netlist, top):
    text = Path(netlist).read_text()
    module = re.search(rf"module\s+\\?{top}\b.*?;(.*?)endmodule", text, re.S)
    if not module:
        sys.exit(f"plan: module {top} not found in {netlist}")
    ports = {}
    declaration = re.compile(r"^\s*(input|output)\s+(?:wire\s+)?(?:\[(\d+):(\d+)\]\s+)?([^;]+);", re.M)
    for found in declaration.finditer(module.group(1)):
        direction, high, low, names = found.groups()
        for name in names.split(","):
            name = name.strip()
            if high is None:
                ports[name] = [name]
            else:
                step = 1 if int(high) >= int(low) else -1
                bits = range(int(low), int(high) + step, step)
                ports[name] = [f"{name}[{bit}]" for bit in bits]
    return ports


def core_box(outline, site):
    site_width, row_height = site
    margin = outline["core_margin"]
    low_x = snap_up(margin, site_width)
    low_y = snap_up(margin, row_height)
    high_x = low_x + snap_down(outline["width"] - 2 * margin, site_width)
    high_y = low_y + snap_down(outline["height"] - 2 * margin, row_height)
    return [low_x, low_y, high_x, high_y]


def place_macro_row(settings, core, site, macro, tracks):
    width, height, pin_centers = macro
    site_width, row_height = site
    row = settings["row"]
    if settings["edge"] != "north":
        sys.exit("plan: only a macro row on the north edge is supported")

    # Count the channels that the pin sides ask for
    channels = []
    for index, entry in enumerate(row):
        if entry["pins"] == "west" and (index == 0 or row[index - 1]["pins"] != "east"):
            channels.append(("before", index))
        if entry["pins"] == "east":
            channels.append(("after", index))

    # Keep a gap between macros that stand back to back, since their obstructions reach
    # their edges
    gap = settings.get("gap", 0.0)
    back_to_back = [index for index in range(len(row) - 1)
                    if ("after", index) not in channels and ("before", index + 1) not in channels]

    # Share the free width out between the channels, less a site for each macro that
    # starts on the next site column
    free = (core[2] - core[0]) - (width + site_width) * len(row) - gap * len(back_to_back)
    channel = snap_down(free / len(channels), site_width)
    if channel < settings["channel"]:
        sys.exit(f"plan: channels of {channel:.2f} um are under {settings['channel']} um")

    # Put the row on a site column and a row boundary, with the pins on M4 tracks
    track_offset, track_pitch = tracks["M4"]["y"]
    top = core[3]
    low_y = snap_down(top - height, row_height, core[1])
    while not all(on_step(low_y + height - center, track_pitch, track_offset) for center in pin_centers):
        low_y -= row_height
    slots = {}
    x = core[0]
    for index, entry in enumerate(row):
        if ("before", index) in channels:
            x += channel
        x = snap_up(x, site_width, core[0])
        orient = "R180" if entry["pins"] == "east" else "MX"
        slots[entry["slot"]] = (round(x, 3), round(low_y, 3), orient)
        x += width
        if ("after", index) in channels:
            x += channel
        if index in back_to_back:
            x += gap
    if x > core[2] + 1e-6:
        sys.exit("plan: the macro row is wider than the core")
    return slots, channel, low_y, low_y + height


def strap_ranges(grid, core):
    ranges = []
    for strap in grid["straps"]:
        if strap["layer"] != "M5":
            continue
        start = core[0] + strap["offset"]
        while start < core[2]:
            ranges.append((start, start + 2 * strap["width"] + strap["spacing"]))
            start += strap["pitch"]
    return ranges


def expand(names, ports):
    bits = []
    for name in names:
        found = re.fullmatch(r"(\w+)\[(\d+):(\d+)\]", name)
        base = found.group(1) if found else name
        if base not in ports:
            sys.exit(f"plan: port {base} is not a port of the design")
        if not found:
            bits.extend(ports[name])
            continue
        high, low = int(found.group(2)), int(found.group(3))
        part = [f"{base}[{bit}]" for bit in range(low, high + 1)]
        missing = [bit for bit in part if bit not in ports[base]]
        if missing:
            sys.exit(f"plan: {missing[0]} is not a bit of port {base}")
        bits.extend(part)
    return bits


def place_side(side, spec, bits, die, core, band, tracks, straps):
    layer = spec["layer"]
    horizontal = side in ("west", "east")
    offset, pitch = tracks[layer]["y" if horizontal else "x"]
    if spec["span"] == "band":
        low, high = band
    elif spec["span"] == "edge":
        low, high = core[0] + 1.0, core[2] - 1.0
    else:
        quarter = (core[2] - core[0]) / 4
        low, high = core[0] + quarter, core[2] - quarter

    # List the free tracks of the span. Pins that cross the straps' edge of the core keep
    # clear of them, since the straps start there.
    clearance = spec.get("strap_clearance")
    free = []
    track = snap_up(low, pitch, offset)
    while track <= high + 1e-6:
        if clearance is None or all(track < start - clearance or track > end + clearance for start, end in straps):
            free.append(round(track, 3))
        track += pitch

    # Spread the pins evenly over the free tracks, at least two tracks apart
    step = len(free) // len(bits)
    if "max_pitch" in spec:
        step = min(step, int(spec["max_pitch"] / pitch + 1e-6))
    if step < 2:
        sys.exit(f"plan: {len(bits)} pins do not fit on the {side} edge")
    first = (len(free) - step * (len(bits) - 1) - 1) // 2
    places = []
    for index, bit in enumerate(bits):
        position = free[first + index * step]
        if side == "west":
            places.append((bit, layer, die[0], position))
        elif side == "east":
            places.append((bit, layer, die[2], position))
        else:
            places.append((bit, layer, position, die[1]))
    return places


def write_tcl(path, level, die, core, slots, settings, halo, pins, grid):
    lines = [f"# Floorplan of {level}, written by flow/common/plan.py", ""]
    lines.append(f"set die_area {{{' '.join(f'{v:.3f}' for v in die)}}}")
    lines.append(f"set core_area {{{' '.join(f'{v:.3f}' for v in core)}}}")
    lines.append(f"set macro_master {settings['master']}")
    lines.append(f"set macro_halo {{{halo[0]:.3f} {halo[1]:.3f}}}")
    lines.append("set macro_slots {")
    for slot, (x, y, orient) in slots.items():
        lines.append(f"  {slot} {{{x:.3f} {y:.3f} {orient}}}")
    lines.append("}")
    lines.append(f"set grid_pin_layer {grid['pin_layer']}")
    lines.append(f"set grid_rails {{{' '.join(grid['rails'])}}}")
    lines.append(f"set grid_rail_width {grid['rail_width']}")
    lines.append("set grid_straps {")
    for strap in grid["straps"]:
        lines.append(f"  {{{strap['layer']} {strap['width']} {strap['spacing']} {strap['pitch']} {strap['offset']}}}")
    lines.append("}")
    lines.append("set pin_places {")
    for bit, layer, x, y in pins:
        lines.append(f"  {{{bit} {layer} {x:.3f} {y:.3f}}}")
    lines.append("}")
    Path(path).write_text("\n".join(lines) + "\n")


def main():
    parser = argparse.ArgumentParser(description=__doc__)
    parser.add_argument("--level", required=True)
    parser.add_argument("--settings", required=True)
    parser.add_argument("--netlist", required=True)
    parser.add_argument("--platform", required=True)
    parser.add_argument("--site", default="asap7sc7p5t")
    parser.add_argument("--outline", nargs=2, type=float, metavar=("WIDTH", "HEIGHT"))
    parser.add_argument("--output", required=True)
    args = parser.parse_args()

    settings = tomllib.loads(Path(args.settings).read_text())
    platform = Path(args.platform)
    outline = settings["outline"]
    if args.outline:
        outline["width"], outline["height"] = args.outline

    # Read the platform's tracks, site and macro view
    tracks = read_tracks(platform / "openRoad" / "make_tracks.tcl")
    site = read_site(platform / "lef" / "asap7sc7p5t_28_L_1x_220121a.lef", args.site)
    macro_settings = settings["macros"]
    macro = read_macro(platform / "lef" / f"{macro_settings['master']}.lef", macro_settings["master"])

    # Lay out the die, the core and the macro row
    die = [0.0, 0.0, outline["width"], outline["height"]]
    core = core_box(outline, site)
    slots, channel, row_low, row_high = place_macro_row(macro_settings, core, site, macro, tracks)
    core[3] = snap_up(row_high, site[1], core[1])
    print(f"plan: die {die[2]:.2f} x {die[3]:.2f} um, core {core[0]:.3f} {core[1]:.3f} "
          f"{core[2]:.3f} {core[3]:.3f}")
    print(f"plan: {len(slots)} macros from y {row_low:.3f} to {row_high:.3f}, channels {channel:.3f} um")

    # Place the pins of each edge
    halo = macro_settings["halo"]
    band = (core[1] + 1.0, row_low - halo[1] - 1.0)
    ports = read_ports(args.netlist, args.level)
    straps = strap_ranges(settings["grid"], core)
    pins = []
    placed = set()
    for side, spec in settings["pins"].items():
        bits = expand(spec["ports"], ports)
        pins.extend(place_side(side, spec, bits, die, core, band, tracks, straps))
        placed.update(bits)
        print(f"plan: {len(bits)} pins on the {side} edge on {spec['layer']}")
    missing = [bit for bits in ports.values() for bit in bits if bit not in placed]
    if missing:
        sys.exit(f"plan: ports without an edge: {' '.join(missing[:8])}")

    write_tcl(args.output, args.level, die, core, slots, macro_settings, halo, pins, settings["grid"])


if __name__ == "__main__":
    main()
