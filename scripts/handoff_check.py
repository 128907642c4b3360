#!/usr/bin/env python3
"""Read-back of the hand-off views"""

import argparse
import csv
import gzip
import os
import re
import sys
from collections import Counter
from pathlib import Path

sys.path.insert(0, str(Path(__file__).resolve().parent))
from checklib import Checker, CheckFailed, main_wrapper, module_ports, need_file, netlist_cells, progress, run_tool  # noqa: E402
import pin_order  # noqa: E402

TIMING_SCRIPT = Path(__file__).resolve().parent / "handoff_timing.tcl"
ENGINE = "bvh_engine"
TOP = "bvh_builder"
CORNERS = ["slow", "typical", "fast"]
MODES = ["func", "shift"]
ENGINE_LAYERS = [f"M{index}" for index in range(1, 7)]
# The model's arcs are tables over slew and load, so the model and the netlist agree to within
# the tables' interpolation
MODEL_TOLERANCE_PS = 3.0
DEF_ORIENTATIONS = {"N": "r0", "S": "r180", "FS": "m0", "FN": "m90"}


def expected_files(handoff):
    engine = handoff / ENGINE
    top = handoff / TOP
    files = [engine / f"{ENGINE}.gds", engine / f"{ENGINE}.lef", engine / f"{ENGINE}.v", engine / f"{ENGINE}_model.sdc",
             top / f"{TOP}.gds", top / f"{TOP}.def", top / f"{TOP}.lef", top / f"{TOP}.v", top / f"{TOP}_model.sdc",
             top / f"{TOP}.bumps.toml", top / f"{TOP}_parasitics.txt", top / f"{TOP}_floorplan.png",
             engine / f"{ENGINE}_spares.txt", top / f"{TOP}_spares.txt"]
    for level, folder in ((ENGINE, engine), (TOP, top)):
        files += [folder / f"{level}_{corner}.{kind}" for corner in CORNERS for kind in ("lib", "spef")]
        files += [folder / f"{level}_{mode}{grade}.sdc" for mode in MODES for grade in ("", "_1100")]
    return files


def macro_body(path, macro):
    text = need_file(path, "LEF").read_text()
    body = re.search(rf"^MACRO\s+{macro}\s*$(.*?)^END\s+{macro}\s*$", text, re.M | re.S)
    if not body:
        raise CheckFailed(f"{path} has no macro {macro}")
    return body[1]


def supply_layers(body):
    layers = {}
    for pin in re.finditer(r"^\s*PIN\s+(\S+)\s*$(.*?)^\s*END\s+\1\s*$", body, re.M | re.S):
        if re.search(r"USE\s+(POWER|GROUND)", pin[2]):
            layers[pin[1]] = sorted(set(re.findall(r"LAYER\s+(\S+)\s*;", pin[2])))
    return layers


def check_abstracts(checker, args, handoff):
    # Engine abstract against the committed pin order
    engine_lef = handoff / ENGINE / f"{ENGINE}.lef"
    expected = pin_order.read_pin_file(args.pins)
    _, found = pin_order.read_lef_pins(engine_lef, ENGINE)
    moved = [name for name in expected if name not in found or
             (found[name]["edge"], found[name]["layer"]) != (expected[name]["edge"], expected[name]["layer"]) or
             abs(found[name]["x"] - expected[name]["x"]) > pin_order.TOLERANCE or
             abs(found[name]["y"] - expected[name]["y"]) > pin_order.TOLERANCE]
    extra = sorted(set(found) - set(expected))
    checker.item("engine_lef_pins", not moved and not extra,
                 f"{len(found)} signal pins of {engine_lef.name} against {len(expected)} in {args.pins}, "
                 f"{len(moved)} moved or missing, {len(extra)} not in the file")

    body = macro_body(engine_lef, ENGINE)
    blocked = set(re.findall(r"LAYER\s+(\S+)\s*;", body.split("OBS", 1)[1])) if "OBS" in body else set()
    supplies = supply_layers(body)
    checker.item("engine_lef_layers", all(layer in blocked for layer in ENGINE_LAYERS) and "M7" not in blocked
                 and supplies and all(layers == ["M6"] for layers in supplies.values()),
                 f"obstruction on {' '.join(sorted(blocked & set(ENGINE_LAYERS + ['M7'])))}, supply pins "
                 + ", ".join(f"{name} on {' '.join(layers)}" for name, layers in sorted(supplies.items())))

    # Builder abstract against the routed top's pins
    top_lef = handoff / TOP / f"{TOP}.lef"
    _, top_pins = pin_order.read_def_pins(handoff / TOP / f"{TOP}.def")
    _, lef_pins = pin_order.read_lef_pins(top_lef, TOP)
    differ = [name for name in top_pins if name not in lef_pins or
              abs(top_pins[name]["x"] - lef_pins[name]["x"]) > pin_order.TOLERANCE or
              abs(top_pins[name]["y"] - lef_pins[name]["y"]) > pin_order.TOLERANCE]
    supplies = supply_layers(macro_body(top_lef, TOP))
    checker.item("top_lef_pins", not differ and len(lef_pins) == len(top_pins) and supplies
                 and all("M9" in layers for layers in supplies.values()),
                 f"{len(lef_pins)} signal pins of {top_lef.name} against {len(top_pins)} in {TOP}.def, "
                 f"{len(differ)} apart, supply pins "
                 + ", ".join(f"{name} on {' '.join(layers)}" for name, layers in sorted(supplies.items())))


def output_net_pins(path):
    """{output pin: [cell pins on its net]} of a DEF."""
    text = need_file(path, "DEF").read_text()
    pins = re.search(r"^PINS\s+\d+\s*;(.*?)^END PINS", text, re.M | re.S)
    nets = re.search(r"^NETS\s+\d+\s*;(.*?)^END NETS", text, re.M | re.S)
    if not (pins and nets):
        raise CheckFailed(f"{path} has no PINS or NETS section")
    outputs = {}
    for found in re.finditer(r"^\s*-\s+(\S+)\s+\+\s+NET\s+(\S+)\s+\+\s+DIRECTION\s+OUTPUT", pins[1], re.M):
        outputs[found[2]] = found[1]
    connected = {}
    for found in re.finditer(r"^\s*-\s+(\S+)((?:\s*\(\s*[^()]+?\s*\))*)", nets[1], re.M):
        if found[1] in outputs:
            ends = re.findall(r"\(\s*(\S+)\s+(\S+)\s*\)", found[2])
            connected[outputs[found[1]]] = [f"{cell}/{pin}" for cell, pin in ends if cell != "PIN"]
    missing = sorted(set(outputs.values()) - set(connected))
    if not outputs or missing:
        raise CheckFailed(f"{path}: {len(outputs)} output pins, no net found for {missing[:3]}")
    return connected


def check_output_nets(checker, handoff):
    # The model holds its input checks at the largest output load, so an output net that also
    # feeds logic inside makes those checks late
    connected = output_net_pins(handoff / TOP / f"{TOP}.def")
    shared = sorted(pin for pin, cells in connected.items() if len(cells) != 1)
    checker.item("top_output_nets", not shared,
                 f"{len(connected)} output pins of {TOP}.def, {len(shared)} whose net has more than its driver"
                 + (": " + ", ".join(f"{pin} ({' '.join(connected[pin])})" for pin in shared[:5]) if shared else ""))


def liberty_pins(path):
    """Cell name and {pin: body} of a one-cell Liberty file."""
    text = need_file(path, "Liberty").read_text()
    cells = re.findall(r"^\s*cell\s*\(\s*\"?([\w$]+)\"?\s*\)", text, re.M)
    if len(cells) != 1:
        raise CheckFailed(f"{path} holds {len(cells)} cells, not one")
    pins = {}
    for pin in re.finditer(r"^\s*pin\s*\(\s*\"?([^\")]+)\"?\s*\)\s*\{", text, re.M):
        end = re.search(r"^\s*pin\s*\(|^\s*bus\s*\(|\Z", text[pin.end():], re.M)
        pins[pin[1]] = text[pin.end():pin.end() + end.start()]
    return cells[0], pins


def liberty_arcs(path):
    """Cell name and {pin: (direction, Counter of timing types)} of a one-cell Liberty file."""
    cell, pins = liberty_pins(path)
    arcs = {}
    for name, body in pins.items():
        direction = re.search(r"direction\s*:\s*(\w+)", body)
        arcs[name] = (direction[1] if direction else "", Counter(re.findall(r"timing_type\s*:\s*(\w+)", body)))
    return cell, arcs


def clock_to_output(path):
    """{output: slowest clock-to-output delay at the tables' first slew and load} of a model."""
    _, pins = liberty_pins(path)
    delays = {}
    for name, body in pins.items():
        if not re.search(r"direction\s*:\s*output", body):
            continue
        for arc in re.split(r"\btiming\s*\(\s*\)", body)[1:]:
            if re.search(r"timing_type\s*:\s*rising_edge", arc):
                values = re.findall(r"cell_(?:rise|fall)\s*\(\w+\)\s*\{\s*values\s*\(\s*\"\s*(-?[\d.]+)", arc)
                delays[name] = max([delays.get(name, float("-inf"))] + [float(value) for value in values])
    return delays


def check_liberty(checker, handoff):
    for level in (ENGINE, TOP):
        for corner in CORNERS:
            path = handoff / level / f"{level}_{corner}.lib"
            cell, arcs = liberty_arcs(path)
            totals = Counter()
            for _, types in arcs.values():
                totals.update(types)
            inputs = [name for name, (direction, _) in arcs.items() if direction == "input" and name != "clk"]
            outputs = [name for name, (direction, _) in arcs.items() if direction == "output"]
            # The model constraints skip setup from scan_en, as the flow's do
            unchecked = [name for name in inputs if "hold_rising" not in arcs[name][1]
                         or (name != "scan_en" and "setup_rising" not in arcs[name][1])]
            undriven = [name for name in outputs if "rising_edge" not in arcs[name][1]]
            checker.item(f"{level}_{corner}_liberty", cell == level and not unchecked and not undriven and inputs and outputs,
                         f"cell {cell}, {len(inputs)} inputs, {len(outputs)} outputs, "
                         + ", ".join(f"{count} {kind}" for kind, count in sorted(totals.items()))
                         + (f", {len(unchecked)} inputs without setup and hold such as {unchecked[0]}" if unchecked else "")
                         + (f", {len(undriven)} outputs without a clock arc such as {undriven[0]}" if undriven else ""))

        # Each corner's model comes from a session that reads that corner alone. A session with
        # several corners gives every model the slow clock-to-output, which hides hold at the top.
        delays = [clock_to_output(handoff / level / f"{level}_{corner}.lib") for corner in CORNERS]
        outputs = sorted(delays[0])
        unordered = [name for name in outputs if not all(name in corner for corner in delays)
                     or not delays[0][name] > delays[1][name] > delays[2][name]]
        worst = max(outputs, key=lambda name: delays[0][name]) if outputs else None
        checker.item(f"{level}_corner_order", outputs and not unordered,
                     f"{len(outputs)} outputs with a clock arc, {len(unordered)} whose clock-to-output is not "
                     f"slow > typical > fast"
                     + (f" such as {unordered[0]}" if unordered else "")
                     + (f", slowest {worst} at {' / '.join(f'{corner.get(worst, 0):.1f}' for corner in delays)} ps"
                        if worst else ""))


def read_sizes(paths):
    sizes = {}
    for path in paths:
        opener = gzip.open if str(path).endswith(".gz") else open
        with opener(path, "rt") as handle:
            text = handle.read()
        for found in re.finditer(r"^MACRO\s+(\S+)(.*?)^END\s+\1", text, re.M | re.S):
            size = re.search(r"SIZE\s+([\d.]+)\s+BY\s+([\d.]+)", found[2])
            if size:
                sizes[found[1]] = (float(size[1]), float(size[2]))
    return sizes


def def_placements(path, sizes, dbu):
    """Counter of (master, GDS transformation) of every component of a DEF."""
    text = need_file(path, "DEF").read_text()
    units = int(re.search(r"UNITS\s+DISTANCE\s+MICRONS\s+(\d+)", text)[1])
    section = re.search(r"^COMPONENTS\s+\d+\s*;(.*?)^END COMPONENTS", text, re.M | re.S)
    if not section:
        raise CheckFailed(f"{path} has no COMPONENTS")
    scale = 1.0 / units / dbu
    placements = Counter()
    for found in re.finditer(r"-\s+(\S+)\s+(\S+)[^;]*?\+\s+(?:FIXED|PLACED)\s+\(\s*(-?\d+)\s+(-?\d+)\s*\)\s+(\S+)", section[1]):
        master, orient = found[2], found[5]
        if orient not in DEF_ORIENTATIONS:
            raise CheckFailed(f"{path}: component {found[1]} has orientation {orient}, which this check does not read")
        if master not in sizes:
            raise CheckFailed(f"no LEF gives the size of {master}")
        width, height = (round(value / dbu) for value in sizes[master])
        x, y = round(int(found[3]) * scale), round(int(found[4]) * scale)
        dx = x + (width if orient in ("S", "FN") else 0)
        dy = y + (height if orient in ("S", "FS") else 0)
        placements[(master, f"{DEF_ORIENTATIONS[orient]} {dx},{dy}")] += 1
    return placements


def cell_digest(layout, cell):
    """{layer: Counter of shapes} and a Counter of instances of one cell, without its children."""
    shapes = {}
    for index in layout.layer_indexes():
        info = layout.get_info(index)
        found = Counter(str(shape.polygon) if shape.is_polygon() or shape.is_box() or shape.is_path() else str(shape)
                        for shape in cell.shapes(index).each())
        if found:
            shapes[f"{info.layer}/{info.datatype}"] = found
    instances = Counter(f"{instance.cell.name} {instance.trans} {instance.na}x{instance.nb}" for instance in cell.each_inst())
    return shapes, instances


def check_gds(checker, args, handoff):
    try:
        import klayout.db as db
    except ImportError as error:
        raise CheckFailed(f"klayout's Python module can't be loaded: {error}")
    progress("reading the flat GDS and the engine GDS")
    flat = db.Layout()
    flat.read(str(need_file(handoff / TOP / f"{TOP}.gds", "flat GDS")))
    engine = db.Layout()
    engine.read(str(need_file(handoff / ENGINE / f"{ENGINE}.gds", "engine GDS")))
    top = flat.cell(TOP)
    if top is None or [cell.name for cell in flat.top_cells()] != [TOP]:
        raise CheckFailed(f"the flat GDS has the top cells {[cell.name for cell in flat.top_cells()]}, not {TOP} alone")

    # Compare the top cell's instances with the DEF's components. Vias of the routing are
    # cells of their own in the GDS and are left out.
    sizes = read_sizes(args.lef + [str(handoff / ENGINE / f"{ENGINE}.lef")])
    expected = def_placements(handoff / TOP / f"{TOP}.def", sizes, flat.dbu)
    found = Counter()
    shown = []
    for instance in top.each_inst():
        if not instance.cell.name.startswith("VIA_"):
            found[(instance.cell.name, str(instance.trans))] += 1
        if instance.cell.name == ENGINE:
            shown.append(str(instance.dcplx_trans).replace(" *1", ""))
    missing = expected - found
    extra = found - expected
    checker.item("gds_top_instances", not missing and not extra,
                 f"{sum(found.values())} instances in the flat GDS's top cell against {sum(expected.values())} "
                 f"components in {TOP}.def, {sum(missing.values())} missing, {sum(extra.values())} not in the DEF"
                 + (f", such as {next(iter(missing or extra))}" if missing or extra else ""))
    engines = sorted(transform for (master, transform), count in expected.items() if master == ENGINE)
    placed = sorted(transform for (master, transform), count in found.items() if master == ENGINE)
    checker.item("gds_engine_placements", len(engines) == 4 and engines == placed,
                 f"{len(placed)} engine placements in the flat GDS ({'; '.join(sorted(shown))} um) against {len(engines)} "
                 f"in the DEF")

    # Compare the engine cell and every cell below it with the engine GDS, shape by shape
    root = engine.cell(ENGINE)
    if root is None or flat.cell(ENGINE) is None:
        raise CheckFailed(f"one of the GDS files has no cell {ENGINE}")
    names = [engine.cell(index).name for index in [root.cell_index(), *root.called_cells()]]
    flat_names = [flat.cell(index).name for index in [flat.cell(ENGINE).cell_index(), *flat.cell(ENGINE).called_cells()]]
    unequal, doubled, layers, shapes, flat_shapes = [], [], set(), 0, 0
    for name in names:
        other = flat.cell(name)
        if other is None:
            unequal.append(name)
            continue
        mine, mine_instances = cell_digest(engine, engine.cell(name))
        theirs, their_instances = cell_digest(flat, other)
        layers.update(mine)
        shapes += sum(sum(counter.values()) for counter in mine.values())
        flat_shapes += sum(sum(counter.values()) for counter in theirs.values())
        same_sets = mine.keys() == theirs.keys() and all(set(mine[key]) == set(theirs[key]) for key in mine) \
            and set(mine_instances) == set(their_instances)
        if not same_sets:
            unequal.append(name)
        elif mine != theirs or mine_instances != their_instances:
            doubled.append(name)
    checker.item("gds_engine_shapes", not unequal and sorted(names) == sorted(flat_names),
                 f"{len(names)} cells under {ENGINE} in the engine GDS against {len(flat_names)} in the flat GDS, "
                 f"{shapes} shapes on {len(layers)} layers, {len(unequal)} cells whose shapes differ"
                 + (f" such as {unequal[0]}" if unequal else ""))
    checker.item("gds_engine_copies", not doubled,
                 f"{len(doubled)} of {len(names)} cells hold some shapes or instances more often in the flat GDS than "
                 f"in the engine GDS" + (f", such as {doubled[0]}" if doubled else "")
                 + f", {flat_shapes} shapes in the flat GDS's copies against {shapes}")


def write_wrapper(netlist, path):
    ports = module_ports(netlist, TOP)
    lines = [f"module handoff_wrapper ({', '.join(name for _, name, _ in ports)});"]
    for direction, name, width in ports:
        lines.append(f"  {direction} {f'[{width - 1}:0] ' if width > 1 else ''}{name};")
    lines.append(f"  {TOP} u_block ({', '.join(f'.{name}({name})' for _, name, _ in ports)});")
    lines.append("endmodule")
    path.write_text("\n".join(lines) + "\n")
    return len(ports)


def run_timing(args, out, part, environment, name=None):
    name = name or part
    log = out / f"timing_{name}.log"
    environment = {key: " ".join(str(value) for value in values) if isinstance(values, list) else str(values)
                   for key, values in environment.items()}
    environment.update({"HANDOFF_PART": part, "HANDOFF_TABLE": str((out / f"timing_{name}.csv").resolve())})
    os.environ.update(environment)
    progress(f"timer session {name}")
    code, text = run_tool([args.timer, str(TIMING_SCRIPT), str((out / f"timing_{name}.timer.log").resolve()),
                           str(args.threads)], log, args.timeout)
    if code != 0:
        raise CheckFailed(f"the timer exited with {code} on session {name}; see {log}")
    worst = {}
    if part == "model":
        return text, worst
    for kind in ("max", "min"):
        found = re.search(rf"^worst slack {kind} (-?[\d.]+|INF|-INF)", text, re.M)
        if not found:
            raise CheckFailed(f"{log} has no worst {kind} slack")
        worst[kind] = float(found[1].replace("INF", "inf"))
    return text, worst


def read_port_table(path):
    table = {}
    with open(need_file(path, "port slack table")) as handle:
        for row in csv.DictReader(handle):
            table[row["port"]] = tuple(None if row[key] == "none" else float(row[key]) for key in ("setup_ps", "hold_ps"))
    if not table:
        raise CheckFailed(f"{path} holds no port")
    return table


def annotation(text, log):
    found = re.search(r"^unannotated drivers with loads (\d+), without loads (\d+)", text, re.M)
    if not found:
        raise CheckFailed(f"{log} has no parasitic annotation count")
    return int(found[1]), int(found[2])


def check_timing(checker, args, handoff, out):
    top = handoff / TOP
    engine = handoff / ENGINE
    tech, *others = args.lef

    # Every model with its abstract, each in a session of its own, because a session that reads
    # two corners of one cell takes the delays of the last
    common = {"TECH_LEF": tech, "HANDOFF_SPEF": "", "HANDOFF_SDC": "", "HANDOFF_NETLISTS": ""}
    for level, folder in ((ENGINE, engine), (TOP, top)):
        for corner in CORNERS:
            library = folder / f"{level}_{corner}.lib"
            text, _ = run_timing(args, out, "model", {**common, "HANDOFF_LEFS": [folder / f"{level}.lef"],
                                                      "HANDOFF_LIBS": [library], "HANDOFF_TOP": level},
                                 name=f"model_{level}_{corner}")
            found = re.search(r"^handoff timing: model \S+ with (\d+) pins", text, re.M)
            ports = len(pin_order.read_lef_pins(folder / f"{level}.lef", level)[1])
            checker.item(f"{level}_{corner}_model", found and int(found[1]) == ports,
                         f"the timer reads {library.name} with {found[1] if found else 'no'} pins, "
                         f"the abstract has {ports} signal pins")

    # The builder as one block: its abstract and slow model in a one-instance wrapper
    wrapper = out / "handoff_wrapper.v"
    count = write_wrapper(top / f"{TOP}.v", wrapper)
    progress(f"wrote {wrapper} with {count} ports")
    run_timing(args, out, "block", {**common, "HANDOFF_LEFS": [top / f"{TOP}.lef"],
                                    "HANDOFF_LIBS": [top / f"{TOP}_slow.lib"], "HANDOFF_NETLISTS": [wrapper],
                                    "HANDOFF_TOP": "handoff_wrapper"})

    # The top's netlist with the engines' slow model and the top's parasitics
    text, _ = run_timing(args, out, "top", {**common, "HANDOFF_LEFS": others + [engine / f"{ENGINE}.lef"],
                                            "HANDOFF_LIBS": args.slow_lib + [engine / f"{ENGINE}_slow.lib"],
                                            "HANDOFF_NETLISTS": [top / f"{TOP}.v"], "HANDOFF_TOP": TOP,
                                            "HANDOFF_SPEF": [".", top / f"{TOP}_slow.spef"]})
    loaded, _ = annotation(text, out / "timing_top.log")
    checker.item("top_spef", loaded == 0, f"{loaded} drivers with loads lack parasitics in the top with the engine models")

    # Compare each port's slack through the model with the netlist's
    block = read_port_table(out / "timing_block.csv")
    netlist = read_port_table(out / "timing_top.csv")
    if set(block) != set(netlist):
        raise CheckFailed(f"the block and the netlist have different ports, such as {sorted(set(block) ^ set(netlist))[0]}")
    for index, check in enumerate(("setup", "hold")):
        # The model has no setup arc at scan_en, because its constraints skip setup from it
        pairs = [(name, block[name][index], netlist[name][index]) for name in sorted(block)
                 if (block[name][index] is not None or netlist[name][index] is not None)
                 and not (name == "scan_en" and check == "setup")]
        unmatched = [name for name, model, real in pairs if model is None or real is None]
        gaps = sorted(((abs(model - real), name, model, real) for name, model, real in pairs
                       if model is not None and real is not None), reverse=True)
        worst = gaps[0] if gaps else None
        beyond = [gap for gap in gaps if gap[0] > MODEL_TOLERANCE_PS]
        detail = f"{len(gaps)} ports with a {check} path in both"
        if worst:
            detail += (f", largest gap {worst[0]:.1f} ps at {worst[1]} ({worst[2]:.1f} ps through the model, "
                       f"{worst[3]:.1f} ps through the netlist)")
        detail += f", {len(beyond)} beyond {MODEL_TOLERANCE_PS:.0f} ps, {len(unmatched)} with a path on one side only"
        checker.item(f"model_{check}", gaps and not beyond and not unmatched, detail)

    # Both levels flat, each engine's parasitics read under its instance path
    spef = []
    for line in need_file(top / f"{TOP}_parasitics.txt", "parasitics table").read_text().splitlines():
        fields = line.split()
        if line.startswith("#") or not fields or fields[0] == "corner":
            continue
        if len(fields) != 3:
            raise CheckFailed(f"{TOP}_parasitics.txt line can't be read: {line}")
        if fields[0] == "slow":
            spef += [fields[1], need_file(top / fields[2], "SPEF").resolve()]
    instances = sorted(name for name, master in netlist_cells(top / f"{TOP}.v").items() if master == ENGINE)
    paths = [spef[index] for index in range(0, len(spef), 2) if spef[index] != "."]
    checker.item("spef_paths", sorted(paths) == instances and spef[:1] == ["."],
                 f"the table reads the top and then {' '.join(paths)}, the netlist holds {' '.join(instances)}")
    # Read it with each grade's constraints
    for grade in ("", "_1100"):
        name = f"flat{grade}"
        text, worst = run_timing(args, out, "flat", {**common, "HANDOFF_LEFS": others + [engine / f"{ENGINE}.lef"],
                                                     "HANDOFF_LIBS": args.slow_lib,
                                                     "HANDOFF_NETLISTS": [engine / f"{ENGINE}.v", top / f"{TOP}.v"],
                                                     "HANDOFF_TOP": TOP, "HANDOFF_SPEF": spef,
                                                     "HANDOFF_SDC": (top / f"{TOP}_func{grade}.sdc").resolve()},
                                 name=name)
        loaded, unloaded = annotation(text, out / f"timing_{name}.log")
        summary = re.search(r"^Found (\d+) unannotated drivers", text, re.M)
        checker.item(f"{name}_spef", loaded == 0,
                     f"{loaded} drivers with loads lack parasitics flat, {unloaded} unloaded drivers without a wire"
                     + (f" ({summary[0]})" if summary else ""))
        progress(f"flat in mode func{grade} at the slow corner: worst setup slack {worst['max']:.1f} ps, worst hold "
                 f"slack {worst['min']:.1f} ps (figures only; the flat timing check judges them)")


def main():
    parser = argparse.ArgumentParser(description=__doc__)
    parser.add_argument("--handoff", required=True, help="hand-off folder")
    parser.add_argument("--pins", default="flow/bvh_engine/pin_order.txt")
    parser.add_argument("--lef", action="append", default=[], help="technology LEF first, then cells and macros")
    parser.add_argument("--slow-lib", action="append", default=[], help="cell and macro Liberty at the slow corner")
    parser.add_argument("--timer", required=True, help="timer wrapper: SCRIPT LOG THREADS")
    parser.add_argument("--threads", type=int, default=4)
    parser.add_argument("--timeout", type=int, default=1200)
    parser.add_argument("--parts", default="files abstracts liberty gds timing")
    parser.add_argument("--out", required=True)
    parser.add_argument("--pending", default="signoff/pending")
    args = parser.parse_args()
    handoff = Path(args.handoff)
    out = Path(args.out)
    out.mkdir(parents=True, exist_ok=True)
    parts = args.parts.split()
    if not args.lef or not args.slow_lib:
        raise CheckFailed("the technology, cell LEFs and the slow Liberty must be given")

    checker = Checker("handoff", args.pending)
    progress(f"reading back the views in {handoff}")
    if "files" in parts:
        files = expected_files(handoff)
        for path in files:
            need_file(path, "hand-off file")
        checker.item("files", True, f"{len(files)} view files present and not empty")
    if "abstracts" in parts:
        check_abstracts(checker, args, handoff)
        check_output_nets(checker, handoff)
    if "liberty" in parts:
        check_liberty(checker, handoff)
    if "gds" in parts:
        check_gds(checker, args, handoff)
    if "timing" in parts:
        check_timing(checker, args, handoff, out)
    return checker.verdict("HANDOFF CHECK")


if __name__ == "__main__":
    main_wrapper(main)
