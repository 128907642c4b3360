#!/usr/bin/env python3
"""Floorplan and scan target check"""

import argparse
import fnmatch
import re
import sys
from pathlib import Path

sys.path.insert(0, str(Path(__file__).resolve().parent))
import defread  # noqa: E402
import keepout  # noqa: E402

# Targets of the specification (sections Floorplan, Modes, scan and clock gating)
UTILIZATION_TARGET = 0.54
UTILIZATION_TOLERANCE = 0.04
TOP_LAYER = {"bvh_engine": "M6", "bvh_builder": "M7"}
ENGINE_ROW = ["x0", "x1", "y0", "scratch", "y1", "z0", "z1"]
SRAM_ORIENTATIONS = {"FS", "S"}
CHAIN_LIMIT = 1200
SPARE_FLOP = re.compile(r"spare_\d\d_\d\d_dff")
CHAINS = {"bvh_engine": 6, "bvh_builder": 6}
CHANNEL_LIMIT = 12.0
ASPECT_LIMIT = 1.2
PIN_SIDES = {
    "bvh_engine": {"east": ["out_*", "done"], "south": ["load_*", "clk", "rst_n", "scan_*"]},
    "bvh_builder": {"west": ["task_*"], "east": ["node_*"], "south": ["clk", "rst_n", "scan_*"]},
}
EDGE_TOLERANCE = 0.5


class Checker:
    def __init__(self, level, pending):
        self.level = level
        self.pending = pending
        self.failed = []

    def item(self, name, ok, detail):
        key = f"floorplan_{self.level}_{name}"
        if ok:
            print(f"PASS {key}: {detail}")
        elif key in self.pending:
            print(f"OPEN {key}: {detail} (listed in signoff/pending)")
        else:
            print(f"FAIL {key}: {detail}")
            self.failed.append(key)


def read_pending(path):
    keys = set()
    if path and Path(path).exists():
        for line in Path(path).read_text().splitlines():
            line = line.strip()
            if line and not line.startswith("#"):
                keys.add(line.split()[0])
    return keys


def side_of(pin, die):
    x0, y0, x1, y1 = die
    if abs(pin["x"] - x0) <= EDGE_TOLERANCE:
        return "west"
    if abs(pin["x"] - x1) <= EDGE_TOLERANCE:
        return "east"
    if abs(pin["y"] - y0) <= EDGE_TOLERANCE:
        return "south"
    if abs(pin["y"] - y1) <= EDGE_TOLERANCE:
        return "north"
    return "inside"


def bare_name(name):
    return re.sub(r"\[\d+\]$", "", name)


def check_pins(checker, design):
    sides = PIN_SIDES[checker.level]
    wrong = []
    for name, pin in design.pins.items():
        if pin["use"] in ("POWER", "GROUND") or pin["x"] is None:
            continue
        wanted = [side for side, patterns in sides.items() if any(fnmatch.fnmatch(bare_name(name), pattern) for pattern in patterns)]
        if not wanted:
            wrong.append(f"{name} has no side in the specification")
            continue
        actual = side_of(pin, design.die)
        if actual != wanted[0]:
            wrong.append(f"{name} on {actual}, wanted {wanted[0]}")
    count = sum(1 for pin in design.pins.values() if pin["use"] not in ("POWER", "GROUND"))
    checker.item("pin_sides", not wrong and count > 0, f"{count} signal pins" + (f"; {'; '.join(wrong[:5])}" if wrong else ""))


def check_layers(checker, design, settings_text):
    top = TOP_LAYER[checker.level]
    match = re.search(r"SIGNAL_LAYERS\s*:?=\s*M(\d+)-M(\d+)", settings_text)
    if not match:
        checker.item("routing_layers", False, "no SIGNAL_LAYERS setting found")
        return
    setting = f"M{match[2]}"
    high = [name for name, pin in design.pins.items() if pin["layer"] and pin["layer"].startswith("M")
            and int(pin["layer"][1:]) > int(top[1:]) and pin["use"] not in ("POWER", "GROUND")]
    checker.item("routing_layers", setting == top and not high,
                 f"flow's top signal layer {setting}, specification's {top}" + (f"; pins above it: {high[:3]}" if high else ""))


def area_of(rect):
    return max(rect[2] - rect[0], 0) * max(rect[3] - rect[1], 0)


def overlap(first, second):
    return (min(first[2], second[2]) - max(first[0], second[0]) > 1e-6 and
            min(first[3], second[3]) - max(first[1], second[1]) > 1e-6)


def check_utilization(checker, design, sizes):
    core = core_area(design, sizes)
    cells = 0.0
    macros = 0.0
    fill = 0
    for component in design.components.values():
        master = component["master"]
        if master not in sizes or component["x"] is None:
            continue
        width, height, kind = sizes[master]
        if "FILL" in master.upper() or "DECAP" in master.upper():
            fill += 1
            continue
        if kind == "BLOCK":
            macros += width * height
        else:
            cells += width * height
    utilization = (cells + macros) / core if core else 0.0
    figures = f"{utilization:.1%} (cells {cells:.0f} um2, macros {macros:.0f} um2, core {core:.0f} um2)"
    if checker.level != "bvh_engine":
        # The 54% target is the partition's (requirements, Floorplan); the top's outline follows
        # from the engines' and has no utilization target
        print(f"INFO floorplan_{checker.level}_utilization: {figures}, no target at this level")
        return utilization
    ok = abs(utilization - UTILIZATION_TARGET) <= UTILIZATION_TOLERANCE
    checker.item("utilization", ok, f"{figures}, target {UTILIZATION_TARGET:.0%} within {UTILIZATION_TOLERANCE:.0%}")
    return utilization


def core_area(design, sizes):
    """Area of the box around the rows, which is the core even where macros cut the rows."""
    if not design.rows:
        return 0.0
    boxes = []
    for row in design.rows:
        width, height, _ = sizes[row["site"]]
        boxes.append((row["x"], row["y"], row["x"] + row["count"] * width, row["y"] + height))
    return area_of((min(box[0] for box in boxes), min(box[1] for box in boxes),
                    max(box[2] for box in boxes), max(box[3] for box in boxes)))


def check_scan(checker, design, chain_file):
    # Spare flops (the spare rule names them spare_<row>_<column>_dff) hold no state of the design and stay
    # out of every scan chain, as the design review's case E2 asks; every other flop must be a scan flop.
    plain = [name for name, component in design.components.items() if re.match(r"(DFF|DHL|DLL)", component["master"])]
    spares = [name for name in plain if SPARE_FLOP.fullmatch(name)]
    flops = [name for name in plain if not SPARE_FLOP.fullmatch(name)]
    scan = [name for name, component in design.components.items() if component["master"].startswith("SDF")]
    checker.item("scan_flops", not flops and scan, f"{len(scan)} scan flops, {len(flops)} flops without scan"
                 + (f" (first {flops[0]})" if flops else "") + f", {len(spares)} spare flops left out of scan")
    if not chain_file or not Path(chain_file).exists():
        checker.item("chains", False, f"no chain file {chain_file}")
        return
    lengths = [int(line.split()[4]) for line in Path(chain_file).read_text().splitlines() if line.startswith("chain ")]
    chained = sum(lengths)
    wanted = CHAINS[checker.level]
    checker.item("chains", len(lengths) == wanted and chained == len(scan),
                 f"{len(lengths)} chains of the level (specification {wanted}) holding {chained} of {len(scan)} scan flops")
    checker.item("chain_length", bool(lengths) and max(lengths) <= CHAIN_LIMIT,
                 f"chain lengths {min(lengths, default=0)} to {max(lengths, default=0)}, at most {CHAIN_LIMIT}")


def engine_macros(checker, design, sizes):
    macros = {name: component for name, component in design.components.items()
              if sizes.get(component["master"], (0, 0, ""))[2] == "BLOCK"}
    slots = {}
    for name, component in macros.items():
        match = re.search(r"u_(list_(x|y|z)(0|1)|scratch)", name)
        if match:
            slots["scratch" if match[1] == "scratch" else match[2] + match[3]] = (name, component)
    missing = [slot for slot in ENGINE_ROW if slot not in slots]
    checker.item("macro_count", len(macros) == 7 and not missing, f"{len(macros)} macros" + (f", missing {missing}" if missing else ""))
    if missing:
        return
    order = sorted(ENGINE_ROW, key=lambda slot: slots[slot][1]["x"])
    checker.item("macro_order", order == ENGINE_ROW, f"west to east {order}")
    top = design.die[3]
    tops = [defread.footprint(slots[slot][1], sizes)[3] for slot in ENGINE_ROW]
    bottoms = [defread.footprint(slots[slot][1], sizes)[1] for slot in ENGINE_ROW]
    checker.item("macro_row", max(tops) - min(tops) < 0.01 and top - max(tops) < 5.0,
                 f"one row, top edges {min(tops):.2f} to {max(tops):.2f} um, die top {top:.2f} um")
    orientations = {slot: slots[slot][1]["orient"] for slot in ENGINE_ROW}
    bad = {slot: orient for slot, orient in orientations.items() if orient not in SRAM_ORIENTATIONS}
    checker.item("macro_orientation", not bad, f"{orientations}, address pins at the south end needs MX (FS) or R180 (S)")
    fixed = [slot for slot in ENGINE_ROW if slots[slot][1]["status"] != "FIXED"]
    checker.item("macro_fixed", not fixed, "every macro FIXED" if not fixed else f"not fixed: {fixed}")
    band = min(bottoms)
    pins = [name for name, pin in design.pins.items() if pin["use"] not in ("POWER", "GROUND") and pin["y"] is not None
            and side_of(pin, design.die) in ("west", "east") and pin["y"] > band]
    checker.item("pins_in_band", not pins, f"east and west pins below the macro row at {band:.2f} um"
                 + (f"; above it: {pins[:3]}" if pins else ""))


def top_floorplan(checker, design, sizes, args):
    x0, y0, x1, y1 = design.die
    width, height = x1 - x0, y1 - y0
    aspect = max(width, height) / min(width, height)
    checker.item("aspect", aspect <= ASPECT_LIMIT, f"{width:.1f} x {height:.1f} um, aspect {aspect:.3f}")
    check_keep_out(checker, design, sizes, args)
    engines = {name: component for name, component in design.components.items() if component["master"] == "bvh_engine"}
    checker.item("engine_count", len(engines) == 4, f"{len(engines)} engines")
    if len(engines) != 4:
        return
    boxes = {name: defread.footprint(component, sizes) for name, component in engines.items()}
    orient = {name: component["orient"] for name, component in engines.items()}
    # Rows by the engines' own places: the north row is the higher one (R0 is N in DEF, MX is FS)
    top_row = max(box[1] for box in boxes.values())
    north = [name for name, box in boxes.items() if abs(box[1] - top_row) < 1.0]
    wrong = [name for name in engines if orient[name] != ("N" if name in north else "FS")]
    checker.item("engine_orientation", len(north) == 2 and not wrong,
                 f"{orient}, north row {sorted(north)} R0 (N) and south row MX (FS)")
    gaps = []
    names = list(boxes)
    for first in names:
        for second in names:
            a, b = boxes[first], boxes[second]
            if a[2] <= b[0] and min(a[3], b[3]) > max(a[1], b[1]):
                gaps.append(b[0] - a[2])
            if a[3] <= b[1] and min(a[2], b[2]) > max(a[0], b[0]):
                gaps.append(b[1] - a[3])
    checker.item("channels", gaps and max(gaps) <= CHANNEL_LIMIT, f"channels {sorted(set(round(gap, 2) for gap in gaps))} um")


def check_keep_out(checker, design, sizes, args):
    """The monitor keep-out: blockages over the specified square, and no cell, macro, pin, wire
    or via of M1 to M7 inside it, nor inside the flow's blockage where that is larger."""
    wanted = keepout.square(design.die)
    placement = [blockage["rect"] for blockage in design.blockages
                 if blockage["placement"] and keepout.overlaps(blockage["rect"], wanted)]
    by_layer = {layer: [blockage["rect"] for blockage in design.blockages
                        if blockage["layer"] == layer and keepout.covers(blockage["rect"], wanted)]
                for layer in keepout.LAYERS}
    missing = [layer for layer, rects in by_layer.items() if not rects]
    placement_ok = any(keepout.covers(rect, wanted) for rect in placement)
    checker.item("keep_out_blockage", placement_ok and not missing,
                 f"square {keepout.fmt(wanted)}: placement blockage {'covers it' if placement_ok else 'missing'}, "
                 + (f"no routing blockage covering it on {missing}" if missing else "routing blockages cover it on M1 to M7"))
    # Read the larger of the square and the flow's blockages over it
    rects = [wanted] + placement + [rect for rects in by_layer.values() for rect in rects]
    region = (min(rect[0] for rect in rects), min(rect[1] for rect in rects),
              max(rect[2] for rect in rects), max(rect[3] for rect in rects))
    inside = [name for name, component in design.components.items() if component["x"] is not None
              and component["master"] in sizes and keepout.overlaps(defread.footprint(component, sizes), region)]
    pins = [name for name, pin in design.pins.items() if pin["x"] is not None
            and region[0] < pin["x"] < region[2] and region[1] < pin["y"] < region[3]]
    checker.item("keep_out_clear", not inside and not pins,
                 f"region {keepout.fmt(region)}: {len(inside)} cells or macros, {len(pins)} pins inside"
                 + (f"; first {(inside + pins)[:3]}" if inside or pins else ""))

    if args.routed or args.gds:
        lef_widths, lef_vias = keepout.read_lef_routing(args.lef)
        routing = keepout.read_def_routing(args.def_file, lef_widths, lef_vias, region,
                                           keepout.LAYERS + keepout.CUT_LAYERS)
        readable = not routing.unparsed and routing.routed > 0
        hits = [f"{net} {layer} {what} {keepout.fmt(rect)}" for net, layer, rect, what in routing.hits]
        checker.item("keep_out_wires", readable and not hits,
                     f"{routing.routed} routed nets of {routing.nets}, {routing.shapes} wires, vias and patches read, "
                     f"{len(hits)} on M1 to M7 or their vias inside {keepout.fmt(region)}"
                     + (f"; {'; '.join(hits[:3])}" if hits else "")
                     + (f"; {len(routing.unparsed)} statements not read, first {routing.unparsed[0]}" if routing.unparsed else "")
                     + ("; no routed net" if not routing.routed else ""))
    if args.gds:
        try:
            layer_map = keepout.read_layer_map(args.layer_map)
            names = keepout.LAYERS + keepout.CUT_LAYERS
            absent = [name for name in names if name not in layer_map]
            top, shapes = keepout.gds_shapes(args.gds, layer_map, names, region)
        except (OSError, ValueError, RuntimeError) as error:
            checker.item("keep_out_gds", False, f"{args.gds} not read: {error}")
            return
        found = [f"{name} {keepout.fmt(rect)}" for name, rects in shapes.items() for rect in rects]
        checker.item("keep_out_gds", not found and not absent,
                     f"{args.gds} cell {top}: {len(found)} shapes on M1 to M7 or V0 to V7 inside {keepout.fmt(region)}"
                     + (f"; {'; '.join(found[:3])}" if found else "")
                     + (f"; layer map has no {absent}" if absent else ""))


def check_settings(checker, args):
    site = defread.read_lef_sizes([args.site_lef]).get(args.site)
    if site is None:
        checker.item("keep_out_settings", False, f"no site {args.site} in {args.site_lef}")
        return
    for name, ok, detail in keepout.settings_items(args.keepout_settings, args.plan_script, args.macros_script,
                                                   site[:2]):
        checker.item(name, ok, detail)


def main():
    parser = argparse.ArgumentParser(description=__doc__)
    parser.add_argument("--level", required=True, choices=sorted(TOP_LAYER))
    parser.add_argument("--def", dest="def_file", help="placed or routed DEF of the level")
    parser.add_argument("--settings", help="the level's flow settings (make include)")
    parser.add_argument("--lef", action="append", default=[], help="LEF files with cell and macro sizes")
    parser.add_argument("--chains", help="chain file of the scan stitch stage")
    parser.add_argument("--pending", default="signoff/pending")
    parser.add_argument("--routed", action="store_true", help="the DEF is routed: read every wire and via")
    parser.add_argument("--gds", help="the level's GDS, read for shapes in the keep-out")
    parser.add_argument("--layer-map", help="KLayout technology file with the GDS layer map")
    parser.add_argument("--keepout-settings", help="top floorplan settings: check the keep-out settings alone")
    parser.add_argument("--plan-script", default="flow/bvh_builder/plan.py")
    parser.add_argument("--macros-script", default="flow/bvh_builder/macros.tcl")
    parser.add_argument("--site-lef", help="cell LEF with the row site")
    parser.add_argument("--site", default="asap7sc7p5t")
    args = parser.parse_args()

    if args.keepout_settings:
        print(f"checking the keep-out settings of {args.keepout_settings}, {args.plan_script} and {args.macros_script}")
        checker = Checker(args.level, read_pending(args.pending))
        if not args.site_lef:
            parser.error("--keepout-settings needs --site-lef")
        check_settings(checker, args)
        if checker.failed:
            print(f"KEEP-OUT SETTINGS FAIL: {len(checker.failed)} items")
            return 1
        print("KEEP-OUT SETTINGS PASS")
        return 0
    if not args.def_file or not args.settings:
        parser.error("--def and --settings are needed")
    if args.gds and not args.layer_map:
        parser.error("--gds needs --layer-map")

    print(f"checking {args.def_file} of {args.level}")
    design = defread.read_def(args.def_file)
    sizes = defread.read_lef_sizes(args.lef)
    unknown = sorted({component["master"] for component in design.components.values()} - sizes.keys())
    checker = Checker(args.level, read_pending(args.pending))
    checker.item("views", not unknown, "every master has a LEF size" if not unknown else f"no size for {unknown[:5]}")

    check_utilization(checker, design, sizes)
    check_pins(checker, design)
    check_layers(checker, design, Path(args.settings).read_text())
    check_scan(checker, design, args.chains)
    if args.level == "bvh_engine":
        engine_macros(checker, design, sizes)
    else:
        top_floorplan(checker, design, sizes, args)

    if checker.failed:
        print(f"FLOORPLAN FAIL: {len(checker.failed)} items")
        return 1
    print("FLOORPLAN PASS")
    return 0


if __name__ == "__main__":
    sys.exit(main())
