#!/usr/bin/env python3
"""Pin order of a hardened partition"""

import argparse
import re
import sys
import tomllib
from pathlib import Path

sys.path.insert(0, str(Path(__file__).resolve().parent))
from checklib import Checker, CheckFailed, main_wrapper, need_file, progress  # noqa: E402

EDGES = ["south", "east", "north", "west"]
# Pin centres are whole nanometres on this kit, so a difference of a nanometre is a move
TOLERANCE = 0.0005
COLUMNS = "{:<18} {:<6} {:<6} {:>9} {:>9}"


def edge_of(box, die):
    x0, y0, x1, y1 = box
    if y0 <= die[1] + TOLERANCE:
        return "south"
    if x1 >= die[2] - TOLERANCE:
        return "east"
    if y1 >= die[3] - TOLERANCE:
        return "north"
    if x0 <= die[0] + TOLERANCE:
        return "west"
    return "inside"


def pin_row(name, layer, box, die):
    return {"pin": name, "edge": edge_of(box, die), "layer": layer,
            "x": round((box[0] + box[2]) / 2, 3), "y": round((box[1] + box[3]) / 2, 3)}


def read_def_pins(path):
    """Die box and {pin: row} of the signal pins of a DEF, in um."""
    text = need_file(path, "DEF").read_text()
    units = re.search(r"UNITS\s+DISTANCE\s+MICRONS\s+(\d+)", text)
    die = re.search(r"DIEAREA\s+\(\s*(-?\d+)\s+(-?\d+)\s*\)\s+\(\s*(-?\d+)\s+(-?\d+)\s*\)", text)
    section = re.search(r"^PINS\s+\d+\s*;(.*?)^END PINS", text, re.M | re.S)
    if not (units and die and section):
        raise CheckFailed(f"{path} has no UNITS, DIEAREA or PINS section")
    scale = float(units[1])
    die = [float(value) / scale for value in die.groups()]
    pins = {}
    for statement in section[1].split(";"):
        found = re.match(r"\s*-\s+(\S+)(.*)", statement, re.S)
        if not found:
            continue
        name, body = found[1].replace("\\", ""), found[2]
        if re.search(r"\+\s+USE\s+(POWER|GROUND)", body):
            continue
        shape = re.search(r"\+\s+LAYER\s+(\S+)\s+\(\s*(-?\d+)\s+(-?\d+)\s*\)\s+\(\s*(-?\d+)\s+(-?\d+)\s*\)", body)
        place = re.search(r"\+\s+(?:PLACED|FIXED|COVER)\s+\(\s*(-?\d+)\s+(-?\d+)\s*\)\s+(\S+)", body)
        if not (shape and place):
            raise CheckFailed(f"{path}: pin {name} has no shape or is not placed")
        if place[3] != "N":
            raise CheckFailed(f"{path}: pin {name} has orientation {place[3]}, which this script does not read")
        x, y = int(place[1]), int(place[2])
        box = [(int(shape[2]) + x) / scale, (int(shape[3]) + y) / scale,
               (int(shape[4]) + x) / scale, (int(shape[5]) + y) / scale]
        pins[name] = pin_row(name, shape[1], box, die)
    return die, pins


def read_lef_pins(path, macro):
    """Die box and {pin: row} of the signal pins of a macro in a LEF abstract, in um."""
    text = need_file(path, "LEF").read_text()
    body = re.search(rf"^MACRO\s+{re.escape(macro)}\s*$(.*?)^END\s+{re.escape(macro)}\s*$", text, re.M | re.S)
    if not body:
        raise CheckFailed(f"{path} has no macro {macro}")
    size = re.search(r"SIZE\s+([\d.]+)\s+BY\s+([\d.]+)", body[1])
    if not size:
        raise CheckFailed(f"{path}: macro {macro} has no SIZE")
    die = [0.0, 0.0, float(size[1]), float(size[2])]
    pins = {}
    for pin in re.finditer(r"^\s*PIN\s+(\S+)\s*$(.*?)^\s*END\s+\1\s*$", body[1], re.M | re.S):
        name, pin_body = pin[1], pin[2]
        if re.search(r"USE\s+(POWER|GROUND)", pin_body):
            continue
        layer = re.search(r"LAYER\s+(\S+)\s*;", pin_body)
        rect = re.search(r"RECT\s+(-?[\d.]+)\s+(-?[\d.]+)\s+(-?[\d.]+)\s+(-?[\d.]+)", pin_body)
        if not (layer and rect):
            raise CheckFailed(f"{path}: pin {name} has no layer or shape")
        pins[name] = pin_row(name, layer[1], [float(value) for value in rect.groups()], die)
    return die, pins


def ordered(pins):
    def key(row):
        along = row["x"] if row["edge"] in ("south", "north") else row["y"]
        return (EDGES.index(row["edge"]) if row["edge"] in EDGES else len(EDGES), along, row["pin"])
    return sorted(pins.values(), key=key)


def read_pin_file(path):
    pins = {}
    for number, line in enumerate(need_file(path, "pin order file").read_text().splitlines(), 1):
        if not line.strip() or line.startswith("#"):
            continue
        fields = line.split()
        if fields[0] == "pin":
            continue
        if len(fields) != 5 or fields[1] not in EDGES:
            raise CheckFailed(f"{path} line {number} can't be read: {line.strip()[:60]}")
        try:
            pins[fields[0]] = {"pin": fields[0], "edge": fields[1], "layer": fields[2],
                               "x": float(fields[3]), "y": float(fields[4])}
        except ValueError:
            raise CheckFailed(f"{path} line {number} can't be read: {line.strip()[:60]}")
    if not pins:
        raise CheckFailed(f"{path} holds no pin")
    return pins


def write(args):
    die, pins = read_def_pins(args.def_file)
    inside = [name for name, row in pins.items() if row["edge"] == "inside"]
    if inside:
        raise CheckFailed(f"{args.def_file}: pins off the die edge, such as {inside[0]}")
    engines = tomllib.loads(Path(args.placements).read_text())["engines"]
    north = [entry for entry in engines["array"] if entry["row"] == "north"]
    south = [entry for entry in engines["array"] if entry["row"] == "south"]
    height = f"{die[3] - die[1]:g}"

    def named(entries):
        names = [entry["instance"] for entry in entries]
        orients = {entry["orient"] for entry in entries}
        if len(orients) != 1:
            raise CheckFailed(f"{args.placements}: one row holds instances of several orientations")
        return " and ".join(names), orients.pop()

    north_names, north_orient = named(north)
    south_names, south_orient = named(south)
    lines = [
        f"# Pin order of {args.level}",
        f"# Generated by scripts/pin_order.py from {args.def_file} and the engine",
        f"# array of {args.placements}. The floorplan places the pins from",
        f"# flow/{args.level}/floorplan.toml: change those settings and regenerate, never this file.",
        "#",
        "# x and y are the centre of each pin shape in um from the lower-left corner of the",
        f"# abstract in orientation R0 ({die[2] - die[0]:g} x {height} um). The four instances use this one abstract.",
        f"# {north_names} are placed {north_orient} in the north row. {south_names} are",
        f"# placed {south_orient} in the south row, where a pin lies {height} - y above the instance's lower edge",
        "# and the south edge faces north. The supply pins VDD and VSS are M6 straps over the core,",
        "# as the LEF abstract gives them.",
        COLUMNS.format("pin", "edge", "layer", "x", "y"),
    ]
    for row in ordered(pins):
        lines.append(COLUMNS.format(row["pin"], row["edge"], row["layer"], f"{row['x']:.3f}", f"{row['y']:.3f}"))
    Path(args.output).write_text("\n".join(lines) + "\n")
    counts = {edge: sum(1 for row in pins.values() if row["edge"] == edge) for edge in EDGES}
    progress(f"wrote {args.output}: {len(pins)} pins, " + ", ".join(f"{count} {edge}" for edge, count in counts.items() if count))
    return 0


def check(args):
    source = args.def_file or args.lef
    progress(f"comparing the pins of {source} with {args.pins}")
    expected = read_pin_file(args.pins)
    if args.def_file:
        _, found = read_def_pins(args.def_file)
    else:
        _, found = read_lef_pins(args.lef, args.level)
    checker = Checker(f"pin_order_{args.level}", args.pending)

    missing = sorted(set(expected) - set(found))
    extra = sorted(set(found) - set(expected))
    checker.item("names", not missing and not extra,
                 f"{len(found)} signal pins against {len(expected)} in the file"
                 + (f", {len(missing)} missing such as {missing[0]}" if missing else "")
                 + (f", {len(extra)} not in the file such as {extra[0]}" if extra else ""))

    moved = []
    for name in sorted(set(expected) & set(found)):
        want, have = expected[name], found[name]
        if (want["edge"], want["layer"]) != (have["edge"], have["layer"]) or \
                abs(want["x"] - have["x"]) > TOLERANCE or abs(want["y"] - have["y"]) > TOLERANCE:
            moved.append(f"{name} at {have['edge']} {have['layer']} {have['x']:.3f} {have['y']:.3f} "
                         f"against {want['edge']} {want['layer']} {want['x']:.3f} {want['y']:.3f}")
    checker.item("places", not moved,
                 f"{len(set(expected) & set(found)) - len(moved)} pins in place, {len(moved)} moved"
                 + (f": {'; '.join(moved[:3])}" if moved else ""))
    return checker.verdict("PIN ORDER")


def main():
    parser = argparse.ArgumentParser(description=__doc__)
    commands = parser.add_subparsers(dest="command", required=True)

    writer = commands.add_parser("write", help="write the pin order file from a placed DEF")
    writer.add_argument("--def", dest="def_file", required=True)
    writer.add_argument("--placements", default="flow/bvh_builder/floorplan.toml",
                        help="floorplan settings of the top, with the engine array")
    writer.add_argument("--level", default="bvh_engine")
    writer.add_argument("--output", required=True)
    writer.set_defaults(run=write)

    checker = commands.add_parser("check", help="compare a DEF's or LEF's pins with the pin order file")
    source = checker.add_mutually_exclusive_group(required=True)
    source.add_argument("--def", dest="def_file")
    source.add_argument("--lef")
    checker.add_argument("--pins", required=True)
    checker.add_argument("--level", default="bvh_engine")
    checker.add_argument("--pending", default="signoff/pending")
    checker.set_defaults(run=check)

    args = parser.parse_args()
    return args.run(args)


if __name__ == "__main__":
    main_wrapper(main)
