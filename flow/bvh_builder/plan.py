"""Top floorplan, macro sites and pin places"""

import argparse
import sys
import tomllib
from pathlib import Path

sys.path.insert(0, str(Path(__file__).resolve().parent.parent / "common"))
from plan import read_macro, read_ports, read_site, read_tracks, snap_down, snap_up


def place_array(settings, die, engine, site):
    width, height = engine
    site_width, row_height = site

    # Put the columns on a site column that is also an M3 and M5 track, and round the
    # channels down so that they never exceed their limit
    column_step = site_width * 8
    west = snap_up(settings["west_strip"], column_step)
    east = snap_down(west + width + settings["channel"], column_step)
    north = snap_down(die[3] - settings["north_margin"] - height, row_height)
    south = snap_up(north - settings["channel"] - height, row_height)
    if south < 0 or east + width > die[2]:
        sys.exit("plan: the engine array does not fit the outline")

    columns = {"west": west, "east": east}
    rows = {"north": north, "south": south}
    sites = []
    for entry in settings["array"]:
        sites.append((settings["master"], f"{entry['instance']}", columns[entry["column"]],
                      rows[entry["row"]], entry["orient"]))
    channels = {
        "horizontal": (south + height, north),
        "vertical": (west + width, east),
    }
    return sites, channels


def place_staging(settings, sram, channels, site):
    height = sram[1]
    middle = sum(channels["horizontal"]) / 2
    stack = settings["stack"]
    pitch = height + settings["gap"]
    bottom = snap_down(middle - (len(stack) * pitch - settings["gap"]) / 2, site[1])
    sites = []
    for index, entry in enumerate(stack):
        y = bottom + (len(stack) - 1 - index) * pitch
        sites.append((settings["master"], entry["instance"], 0.0, round(y, 3), entry["orient"]))
    return sites, (bottom, bottom + len(stack) * pitch - settings["gap"])


def place_fifo(settings, sram, channels, die, site):
    width, height = sram
    middle = sum(channels["horizontal"]) / 2
    x = snap_down(die[2] - width, site[0])
    y = snap_down(middle - height / 2, site[1])
    return (settings["master"], settings["instance"], x, y, settings["orient"]), (y, y + height)


def place_keepout(settings, die, site):
    middle = die[2] * settings["center_fraction"]
    return [
        snap_down(middle - settings["size"] / 2, site[0]),
        snap_down(die[3] - settings["size"], site[1]),
        snap_up(middle + settings["size"] / 2, site[0]),
        die[3],
    ]


def strap_ranges(grid, layer, low, high):
    ranges = []
    for strap in grid["straps"]:
        if strap["layer"] != layer:
            continue
        start = strap["offset"]
        while start < high:
            if start + 2 * strap["width"] + strap["spacing"] > low:
                ranges.append((start, start + 2 * strap["width"] + strap["spacing"]))
            start += strap["pitch"]
    return ranges


def free_tracks(spans, offset, pitch, straps, clearance):
    tracks = []
    for low, high in spans:
        position = snap_up(low, pitch, offset)
        while position <= high:
            if all(position < strap_low - clearance or position > strap_high + clearance
                   for strap_low, strap_high in straps):
                tracks.append(round(position, 3))
            position += pitch
    return tracks


def place_side(side, spec, bits, die, tracks, spans, grid):
    layer = spec["layer"]
    horizontal = side in ("west", "east")
    offset, pitch = tracks[layer]["y" if horizontal else "x"]
    straps = strap_ranges(grid, layer, min(s[0] for s in spans), max(s[1] for s in spans))
    free = free_tracks(spans, offset, pitch, straps, spec.get("strap_clearance", 0.0))

    # Spread the pins evenly over the free tracks, never on neighbouring tracks
    if len(free) < 2 * len(bits):
        sys.exit(f"plan: {len(bits)} pins need {2 * len(bits)} free tracks on the {side} edge, "
                 f"found {len(free)}")
    step = (len(free) - 1) / max(len(bits) - 1, 1)
    places = []
    for index, bit in enumerate(bits):
        position = free[round(index * step)]
        if side == "west":
            places.append((bit, layer, die[0], position))
        elif side == "east":
            places.append((bit, layer, die[2], position))
        else:
            places.append((bit, layer, position, die[1]))
    return places


def write_tcl(path, die, core, sites, settings, keepout, channels, pins):
    grid = settings["grid"]
    lines = ["# Floorplan of bvh_builder, written by flow/bvh_builder/plan.py", ""]
    lines.append(f"set die_area {{{' '.join(f'{v:.3f}' for v in die)}}}")
    lines.append(f"set core_area {{{' '.join(f'{v:.3f}' for v in core)}}}")
    lines.append(f"set macro_master {settings['staging']['master']}")
    lines.append(f"set engine_master {settings['engines']['master']}")
    halo = settings["engines"]["halo"]
    lines.append(f"set macro_halo {{{halo[0]:.3f} {halo[1]:.3f}}}")
    lines.append(f"set channel_limit {settings['engines']['channel']:.3f}")
    lines.append(f"set horizontal_channel {{{channels['horizontal'][0]:.3f} {channels['horizontal'][1]:.3f}}}")
    lines.append(f"set vertical_channel {{{channels['vertical'][0]:.3f} {channels['vertical'][1]:.3f}}}")
    lines.append("set macro_sites {")
    for master, pattern, x, y, orient in sites:
        lines.append(f"  {{{master} {pattern} {x:.3f} {y:.3f} {orient}}}")
    lines.append("}")
    lines.append(f"set keepout {{{' '.join(f'{v:.3f}' for v in keepout)}}}")
    lines.append(f"set keepout_layers {{{' '.join(settings['keepout']['layers'])}}}")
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


def write_bumps(path, settings, die):
    bumps = settings["bumps"]
    lines = ["# Bump centres in um, one line per pad: net x y", ""]
    for net in ("VDD", "VSS"):
        x0, y0 = bumps[net]
        y = y0
        while y < die[3]:
            x = x0
            while x < die[2]:
                lines.append(f"{net} {x:.1f} {y:.1f}")
                x += bumps["pitch"]
            y += bumps["pitch"]
    Path(path).write_text("\n".join(lines) + "\n")
    return len(lines) - 2


def main():
    parser = argparse.ArgumentParser(description=__doc__)
    parser.add_argument("--level", default="bvh_builder")
    parser.add_argument("--settings", required=True)
    parser.add_argument("--netlist", required=True)
    parser.add_argument("--platform", required=True)
    parser.add_argument("--engine-lef", required=True)
    parser.add_argument("--site", default="asap7sc7p5t")
    parser.add_argument("--output", required=True)
    parser.add_argument("--bumps", required=True)
    args = parser.parse_args()

    settings = tomllib.loads(Path(args.settings).read_text())
    platform = Path(args.platform)
    outline = settings["outline"]

    # Read the platform's tracks and site, and the sizes of the SRAM and the engine abstract
    tracks = read_tracks(platform / "openRoad" / "make_tracks.tcl")
    site = read_site(platform / "lef" / "asap7sc7p5t_28_L_1x_220121a.lef", args.site)
    sram_master = settings["staging"]["master"]
    sram = read_macro(platform / "lef" / f"{sram_master}.lef", sram_master)[:2]
    engine = read_macro(Path(args.engine_lef), settings["engines"]["master"])[:2]

    # Lay out the die and core, whose rows reach the die edges
    die = [0.0, 0.0, outline["width"], outline["height"]]
    core = [0.0, 0.0, snap_down(die[2], site[0]), snap_down(die[3], site[1])]
    print(f"plan: die {die[2]:.2f} x {die[3]:.2f} um, engine {engine[0]:.3f} x {engine[1]:.3f} um")

    # Place the engines, the staging stack, the FIFO and the keep-out
    sites, channels = place_array(settings["engines"], die, engine, site)
    staging, stack = place_staging(settings["staging"], sram, channels, site)
    fifo, fifo_span = place_fifo(settings["fifo"], sram, channels, die, site)
    sites += staging + [fifo]
    keepout = place_keepout(settings["keepout"], die, site)
    if keepout[1] < channels["horizontal"][1] + engine[1]:
        sys.exit("plan: the keep-out overlaps the north engines")
    for name, (low, high) in channels.items():
        print(f"plan: {name} channel from {low:.3f} to {high:.3f}, {high - low:.3f} um")
    print(f"plan: staging stack from y {stack[0]:.3f} to {stack[1]:.3f}, FIFO from {fifo_span[0]:.3f}")
    print(f"plan: keep-out {' '.join(f'{v:.3f}' for v in keepout)}")

    # Place the pins of each edge
    ports = read_ports(args.netlist, args.level)
    pins = []
    placed = set()
    for side, spec in settings["pins"].items():
        clearance = spec["clearance"]
        if spec["span"] == "around_staging":
            spans = [(clearance, stack[0] - clearance), (stack[1] + clearance, die[3] - clearance)]
        elif spec["span"] == "below_fifo":
            spans = [(fifo_span[0] - spec["length"], fifo_span[0] - clearance)]
        else:
            spans = [(channels["vertical"][0] + clearance, channels["vertical"][1] - clearance)]
        bits = []
        for name in spec["ports"]:
            if name not in ports:
                sys.exit(f"plan: port {name} is not a port of bvh_builder")
            bits.extend(ports[name])

        # List the west pins from the north end down
        if side == "west":
            side_pins = place_side(side, spec, bits[::-1], die, tracks, spans, settings["grid"])
        else:
            side_pins = place_side(side, spec, bits, die, tracks, spans, settings["grid"])
        pins.extend(side_pins)
        placed.update(bits)
        print(f"plan: {len(bits)} pins on the {side} edge on {spec['layer']}")
    missing = [bit for bits in ports.values() for bit in bits if bit not in placed]
    if missing:
        sys.exit(f"plan: ports without an edge: {' '.join(missing[:8])}")

    write_tcl(args.output, die, core, sites, settings, keepout, channels, pins)
    count = write_bumps(args.bumps, settings, die)
    print(f"plan: wrote {args.output} and {count} bumps to {args.bumps}")


if __name__ == "__main__":
    main()
