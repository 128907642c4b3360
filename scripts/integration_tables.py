#!/usr/bin/env python3
"""Tables of the integration notes and the hand-off page"""

import argparse
import hashlib
import itertools
import json
import re
import shutil
import subprocess
import sys
import tempfile
import textwrap
import tomllib
from collections import Counter, defaultdict
from pathlib import Path

sys.path.insert(0, str(Path(__file__).resolve().parent))
from checklib import CheckFailed, main_wrapper, need_file, progress  # noqa: E402

ENGINE = "bvh_engine"
TOP = "bvh_builder"
SRAM = "fakeram_256x128"
SCRIPT = "scripts/integration_tables.py"

ORIENTATIONS = {"N": "R0", "S": "R180", "FN": "MY", "FS": "MX", "W": "R90", "E": "R270", "FW": "MX90", "FE": "MY90"}
NUMBER_WORDS = {2: "two", 3: "three", 4: "four", 5: "five", 6: "six", 7: "seven", 8: "eight", 9: "nine", 10: "ten"}

# Port groups of the slack table, in its order
SLACK_GROUPS = [
    ["task_valid", "task_data", "task_config", "task_last"],
    ["task_ready"],
    ["node_ready"],
    ["node_valid", "node_data"],
    ["rst_n"],
    ["scan_in"],
    ["scan_out"],
]
BUDGET_GROUPS = [
    ["task_valid", "task_data", "task_config", "task_last"],
    ["task_ready"],
    ["node_ready"],
    ["node_valid", "node_data"],
    ["rst_n", "scan_in"],
    ["scan_out"],
    ["scan_en"],
]

# Contents of each hand-off file, by name; {corner} and {mode} stand for the part of the name
ENGINE_VIEWS = [
    (r"bvh_engine\.gds", "routed layout, with the SRAMs as empty cells"),
    (r"bvh_engine\.lef", "abstract with signal pins on M4 and M5, an obstruction over M1 to M6, and ``VDD`` "
                       "and ``VSS`` as M6 straps"),
    (r"bvh_engine_(?P<corner>slow|typical|fast)\.lib", "timing model at the {corner} corner"),
    (r"bvh_engine\.v", "routed netlist, without taps and fillers"),
    (r"bvh_engine_(?P<corner>slow|typical|fast)\.spef", "parasitics of the routed engine, {corner} corner"),
    (r"bvh_engine_(?P<mode>func|shift)\.sdc", "constraints with the port budgets, mode {mode}"),
    (r"bvh_engine_(?P<mode>func|shift)_1100\.sdc", "constraints with the port budgets, mode {mode}, 1.1 GHz grade"),
    (r"bvh_engine_model\.sdc", "the constraints that the models were written from"),
    (r"bvh_engine_spares\.txt", "spare cells of the engine's master, with the place of each in the top"),
]
TOP_VIEWS = [
    (r"bvh_builder\.gds", "flat layout of the top with the engine layout merged in"),
    (r"bvh_builder\.def", "routed top, with the engines as blocks"),
    (r"bvh_builder\.lef", "abstract of the builder as one block, supply pins on M9"),
    (r"bvh_builder_(?P<corner>slow|typical|fast)\.lib", "timing model of the builder as one block, {corner} corner"),
    (r"bvh_builder\.v", "routed netlist of the top, with the engines as instances"),
    (r"bvh_builder_(?P<corner>slow|typical|fast)\.spef", "parasitics of the top's own wires, {corner} corner"),
    (r"bvh_builder_parasitics\.txt", "the SPEF files of each corner by instance path"),
    (r"bvh_builder_(?P<mode>func|shift)\.sdc", "constraints of mode {mode}"),
    (r"bvh_builder_(?P<mode>func|shift)_1100\.sdc", "constraints of mode {mode}, 1.1 GHz grade"),
    (r"bvh_builder_model\.sdc", "the constraints that the models were written from"),
    (r"bvh_builder_floorplan\.png", "routed top with the engines, SRAMs, keep-out, channels and pin sides marked"),
    (r"bvh_builder\.bumps\.toml", "M9 feed points of both supplies"),
    (r"bvh_builder_spares\.txt", "the top's own spare cells"),
]
# Hand-off files that must be the very files that a sign-off run judged
JUDGED_FILES = {
    "bvh_engine/bvh_engine.gds": (ENGINE, "build/bvh_engine/final.gds"),
    "bvh_builder/bvh_builder.gds": (TOP, "build/bvh_builder/final.gds"),
    "bvh_builder/bvh_builder.def": (TOP, "build/bvh_builder/final.def"),
    "bvh_engine/bvh_engine.lef": (TOP, "build/bvh_engine/views/bvh_engine.lef"),
    "bvh_engine/bvh_engine_slow.lib": (TOP, "build/bvh_engine/views/bvh_engine_slow.lib"),
    "bvh_engine/bvh_engine_typical.lib": (TOP, "build/bvh_engine/views/bvh_engine_typical.lib"),
    "bvh_engine/bvh_engine_fast.lib": (TOP, "build/bvh_engine/views/bvh_engine_fast.lib"),
}


# Formatting

def picoseconds(value_ns, sign=False):
    value = value_ns * 1000
    if abs(value) >= 1000:
        return f"{value_ns:+.2f} ns" if sign else f"{value_ns:.2f} ns"
    return f"{value:+.1f} ps" if sign else f"{value:.1f} ps"


def escaped(text):
    """Text from a log, with the characters that reStructuredText would take as markup escaped."""
    text = re.sub(r"([\\*`|])", r"\\\1", text)
    return re.sub(r"_(?=\W|$)", r"\\_", text)


def span(values, unit):
    low, high = min(values), max(values)
    if f"{low:.1f}" == f"{high:.1f}":
        return f"{low:.1f} {unit}"
    return f"{low:.1f} to {high:.1f} {unit}"


def count_word(number):
    return NUMBER_WORDS.get(number, f"{number:,}")


def microns(value):
    return f"{value:.3f}".rstrip("0").rstrip(".")


def literal(name):
    return f"``{name}``"


def register_name(pin):
    """Register of a clock pin as the RTL names it."""
    name = re.sub(r"/CLK$", "", pin)
    return re.sub(r"\$_\w+$", "", name)


def bus_name(port):
    return re.sub(r"\[\d+\]$", "", port)


def bit_of(port):
    match = re.search(r"\[(\d+)\]$", port)
    return int(match[1]) if match else None


def port_list(ports):
    """Ports as buses, in the order given, with each bus's range."""
    order = []
    bits = defaultdict(list)
    for port in ports:
        bus = bus_name(port)
        if bus not in bits:
            order.append(bus)
        bits[bus].append(bit_of(port))
    names = []
    for bus in order:
        indices = bits[bus]
        if indices == [None]:
            names.append(literal(bus))
        elif None not in indices and sorted(indices) == list(range(min(indices), max(indices) + 1)):
            names.append(literal(f"{bus}[{max(indices)}:{min(indices)}]"))
        else:
            raise CheckFailed(f"bus {bus} has gaps or a bit without an index: {sorted(map(str, indices))[:8]}")
    return names


def join_words(words):
    if len(words) == 1:
        return words[0]
    return ", ".join(words[:-1]) + " and " + words[-1]


def table(caption, header, rows, widths):
    """A simple reStructuredText table with every cell wrapped to its column's width.

    The first column is never wrapped, because a line whose first column is blank continues
    the row above.
    """
    if not rows:
        raise CheckFailed(f"table '{caption}' has no rows")
    for row in rows:
        if len(row) != len(header):
            raise CheckFailed(f"table '{caption}': row {row[0]!r} has {len(row)} cells, not {len(header)}")
        if not str(row[0]).strip():
            raise CheckFailed(f"table '{caption}' has a row without its first cell")
    widths = list(widths)
    widths[0] = max(len(part) for row in [header] + rows for part in str(row[0]).split("\n"))
    for column in range(1, len(header)):
        words = [word for row in [header] + rows for word in str(row[column]).split()]
        widths[column] = max([widths[column]] + [len(word) for word in words])

    def lines_of(row):
        cells = []
        for column, cell in enumerate(row):
            parts = []
            for part in str(cell).split("\n"):
                parts += textwrap.wrap(part, widths[column], break_long_words=False, break_on_hyphens=False) or [""]
            cells.append(parts)
        height = max(len(cell) for cell in cells)
        out = []
        for index in range(height):
            text = " ".join((cell[index] if index < len(cell) else "").ljust(widths[column])
                            for column, cell in enumerate(cells))
            out.append("   " + text.rstrip())
        return out

    border = "   " + " ".join("=" * width for width in widths)
    lines = [f".. table:: {caption}", "", border] + lines_of(header) + [border]
    for row in rows:
        lines += lines_of(row)
    lines.append(border)
    return "\n".join(lines) + "\n"


# Reading the run

def load_report(path):
    report = json.loads(need_file(path, "sign-off report").read_text())
    for key in ("figures", "checks", "inputs", "verdict"):
        if key not in report:
            raise CheckFailed(f"{path} has no {key}")
    report["_path"] = str(path)
    return report


def check_of(report, name):
    if name not in report["checks"]:
        raise CheckFailed(f"{report['_path']} has no checks.{name}")
    return report["checks"][name]


def item_of(report, check, name):
    for entry in check_of(report, check)["items"]:
        if entry.get("name") == name:
            return entry["text"]
    raise CheckFailed(f"{report['_path']} has no item {name} in checks.{check}")


def note_of(report, check, pattern, required=True):
    for note in check_of(report, check)["notes"]:
        match = re.search(pattern, note)
        if match:
            return match
    if required:
        raise CheckFailed(f"{report['_path']}: no note of checks.{check} reads '{pattern}'")
    return None


def figure_of(report, name):
    value = report["figures"].get(name)
    if not isinstance(value, (int, float)):
        raise CheckFailed(f"{report['_path']} has no figure {name}")
    return float(value)


def parse(pattern, text, where):
    match = re.search(pattern, text)
    if not match:
        raise CheckFailed(f"{where} can't be read: {text[:120]}")
    return match


def sha256(path):
    digest = hashlib.sha256()
    with open(path, "rb") as handle:
        for block in iter(lambda: handle.read(1 << 20), b""):
            digest.update(block)
    return digest.hexdigest()


class Layout:
    """Die, signal and supply pins, blocks and supply shapes of a routed DEF, in microns."""

    def __init__(self, path, masters):
        self.path = path
        self.units = None
        self.die = None
        self.pins = {}
        self.blocks = {}
        self.masters = Counter()
        self.shapes = []
        section = None
        statement = ""
        net = None
        shape = re.compile(r"(?:ROUTED|NEW)\s+(\w+)\s+(\d+)\s+\+\s+SHAPE\s+(\w+)\s+"
                           r"\(\s*(-?\d+)\s+(-?\d+)\s*\)\s+\(\s*(-?\d+|\*)\s+(-?\d+|\*)\s*\)")
        with open(need_file(path, "routed DEF")) as handle:
            for line in handle:
                text = line.strip()
                if section is None:
                    if text.startswith("UNITS DISTANCE MICRONS"):
                        self.units = int(text.split()[3])
                    elif text.startswith("DIEAREA"):
                        self.die = [int(value) for value in re.findall(r"-?\d+", text)]
                    elif re.match(r"(COMPONENTS|PINS|SPECIALNETS)\s+\d+", text):
                        section = text.split()[0]
                    continue
                if text.startswith("END "):
                    if section == "SPECIALNETS":
                        break
                    section = None
                    continue
                if section == "SPECIALNETS":
                    if text.startswith("- "):
                        net = text.split()[1]
                    match = shape.search(text)
                    if match:
                        self.shapes.append((net,) + match.groups())
                    continue
                statement += " " + text
                if text.endswith(";"):
                    if section == "COMPONENTS":
                        self.component(statement, masters)
                    else:
                        self.pin(statement)
                    statement = ""
        if not self.units or not self.die or len(self.die) != 4:
            raise CheckFailed(f"{path} has no UNITS or DIEAREA")
        if not self.pins:
            raise CheckFailed(f"{path} has no PINS")
        self.width = self.die[2] / self.units
        self.height = self.die[3] / self.units

    def component(self, statement, masters):
        match = re.match(r"\s*-\s+(\S+)\s+(\S+)", statement)
        if not match:
            raise CheckFailed(f"{self.path}: component can't be read: {statement[:80]}")
        self.masters[match[2]] += 1
        if match[2] in masters:
            place = re.search(r"\+\s+(?:PLACED|FIXED)\s+\(\s*(-?\d+)\s+(-?\d+)\s*\)\s+(\w+)", statement)
            if not place:
                raise CheckFailed(f"{self.path}: block {match[1]} is not placed")
            self.blocks[match[1].replace("\\", "")] = {
                "master": match[2], "x": int(place[1]) / self.units, "y": int(place[2]) / self.units,
                "orient": ORIENTATIONS[place[3]]}

    def pin(self, statement):
        match = re.match(r"\s*-\s+(\S+)", statement)
        name = match[1].replace("\\", "")
        use = re.search(r"\+\s+USE\s+(\w+)", statement)
        direction = re.search(r"\+\s+DIRECTION\s+(\w+)", statement)
        layer = re.search(r"\+\s+LAYER\s+(\w+)\s+\(\s*(-?\d+)\s+(-?\d+)\s*\)\s+\(\s*(-?\d+)\s+(-?\d+)\s*\)", statement)
        place = re.search(r"\+\s+(?:PLACED|FIXED)\s+\(\s*(-?\d+)\s+(-?\d+)\s*\)\s+(\w+)", statement)
        if not (layer and place):
            raise CheckFailed(f"{self.path}: pin {name} has no layer or place")
        x, y = int(place[1]), int(place[2])
        if place[3] == "N":
            x += (int(layer[2]) + int(layer[4])) // 2
            y += (int(layer[3]) + int(layer[5])) // 2
        self.pins[name] = {"use": use[1] if use else "SIGNAL", "direction": direction[1] if direction else None,
                           "layer": layer[1], "x": x / self.units, "y": y / self.units}

    def edge(self, name):
        pin = self.pins[name]
        tolerance = 0.5
        if pin["x"] <= tolerance:
            return "west"
        if pin["x"] >= self.width - tolerance:
            return "east"
        if pin["y"] <= tolerance:
            return "south"
        if pin["y"] >= self.height - tolerance:
            return "north"
        raise CheckFailed(f"{self.path}: pin {name} at ({pin['x']}, {pin['y']}) is on no edge")

    def signal_pins(self):
        return {name: pin for name, pin in self.pins.items() if pin["use"] not in ("POWER", "GROUND")}


class Timing:
    """Ports, constraints and endpoint slacks of one sign-off timing session."""

    def __init__(self, path):
        self.path = need_file(path, "sign-off timing table")
        self.ports = {}
        self.worst = {}
        self.sdc = []
        for line in self.path.read_text().splitlines():
            fields = line.split("\t")
            if fields[0] == "port":
                self.ports[fields[1]] = fields[2]
            elif fields[0] == "slack":
                if len(fields) != 7:
                    raise CheckFailed(f"{self.path}: slack line can't be read: {line[:100]}")
                self.slack(fields[2], float(fields[4]), fields[5], fields[6])
            elif fields[0] == "sdc":
                self.sdc.append(fields[1:])
        if not self.ports or not self.worst or not self.sdc:
            raise CheckFailed(f"{self.path} holds no ports, slacks or constraints")

    def slack(self, kind, value, end, start):
        # Inputs by the path's start, outputs by its end
        keys = {"setup": ("setup", start), "hold": ("hold", start),
                "output setup": ("setup", end), "output hold": ("hold", end)}
        if kind not in keys:
            raise CheckFailed(f"{self.path}: slack of unknown kind {kind}")
        key = keys[kind]
        self.worst[key] = min(value, self.worst.get(key, value))

    def port_slack(self, port, check):
        """Worst slack of the endpoints whose worst path starts or ends at the port."""
        if (check, port) not in self.worst:
            raise CheckFailed(f"{self.path} has no {check} path at port {port}")
        return self.worst[(check, port)]

    def delays(self):
        """{port: {'max': ns, 'min': ns}} of the input and output delays."""
        result = defaultdict(dict)
        for fields in self.sdc:
            if fields[0] in ("set_input_delay", "set_output_delay"):
                corner = "max" if "-max" in fields else "min" if "-min" in fields else None
                ports = [field[6:] for field in fields if field.startswith("ports:")]
                if corner is None or len(ports) != 1:
                    raise CheckFailed(f"{self.path}: delay can't be read: {' '.join(fields)[:100]}")
                result[ports[0]][corner] = float(fields[1])
        return result

    def case_analysis(self):
        return {field[6:]: fields[1] for fields in self.sdc if fields[0] == "set_case_analysis"
                for field in fields if field.startswith("ports:")}

    def period(self):
        for fields in self.sdc:
            if fields[0] == "create_clock":
                return float(fields[fields.index("-period") + 1])
        raise CheckFailed(f"{self.path} creates no clock")


def read_chains(path):
    """[(chain, scan_in bit, flops)] of a chain file, with the count checked against the list."""
    chains = []
    listed = None
    for number, line in enumerate(need_file(path, "chain file").read_text().splitlines(), 1):
        if not line.strip() or line.startswith("#"):
            continue
        match = re.fullmatch(r"chain (\d+) scan_in\[(\d+)\] scan_out\[(\d+)\] (\d+)", line)
        if match:
            if listed is not None and listed != chains[-1][2]:
                raise CheckFailed(f"{path}: chain {chains[-1][0]} lists {listed} flops, not {chains[-1][2]}")
            chains.append((int(match[1]), int(match[2]), int(match[4])))
            listed = 0
        elif line.startswith("  ") and listed is not None:
            listed += 1
        else:
            raise CheckFailed(f"{path} line {number} can't be read: {line[:80]}")
    if not chains:
        raise CheckFailed(f"{path} holds no chain")
    if listed != chains[-1][2]:
        raise CheckFailed(f"{path}: chain {chains[-1][0]} lists {listed} flops, not {chains[-1][2]}")
    return chains


def read_shift_log(path):
    """{scan_in bit: flops} of a scan shift simulation in which every chain shifted clean."""
    text = need_file(path, "scan shift log").read_text()
    if "SHIFT DONE" not in text:
        raise CheckFailed(f"{path} has no SHIFT DONE, so the simulation did not finish")
    chains = {}
    for match in re.finditer(r"^CHAIN scan_in\[(\d+)\] flops (\d+) first_output (\d+) output_errors (\d+) "
                             r"flop_errors (\d+)$", text, re.M):
        if int(match[4]) or int(match[5]):
            raise CheckFailed(f"{path}: chain at scan_in[{match[1]}] shifted with errors")
        chains[int(match[1])] = int(match[2])
    if not chains:
        raise CheckFailed(f"{path} lists no chain")
    return chains


def read_clock_groups(path):
    """{(group, corner): (count, mean, earliest, latest)} of the flow's clock group report."""
    groups = {}
    lines = need_file(path, "clock group report").read_text().splitlines()
    if not lines[0].split()[:2] == ["group", "corner"]:
        raise CheckFailed(f"{path} does not start with its header")
    for line in lines[1:]:
        if not line.strip():
            break
        match = re.fullmatch(r"(.+?)\s+(slow|fast)\s+(\d+)\s+(-?[\d.]+)\s+(-?[\d.]+)\s+(-?[\d.]+)", line)
        if not match:
            raise CheckFailed(f"{path}: line can't be read: {line}")
        groups[(match[1], match[2])] = (int(match[3]),) + tuple(float(value) for value in match.groups()[3:])
    return groups


def read_engine_clocks(path):
    """{corner: {instance: (pin, registers)}} of the flow's report of the engines' clock."""
    text = need_file(path, "engine clock report").read_text()
    if not re.search(r"^Clock arrival in ps at final", text, re.M):
        raise CheckFailed(f"{path} is not the report of the final stage")
    result = {}
    for corner in ("slow", "fast"):
        block = parse(rf"(?m)^{corner} corner:.*\n.*\n((?:u_\S+\s.*\n)+)", text, f"{path}, {corner} corner")
        rows = {}
        for line in block[1].splitlines():
            fields = line.split()
            if len(fields) != 6:
                raise CheckFailed(f"{path}: line can't be read: {line}")
            rows[fields[0]] = (float(fields[1]), float(fields[4]))
        result[corner] = rows
    return result


def read_manifest(path):
    """{'level/file': (bytes, digest start)} and the placements that the listing states."""
    files = {}
    placements = {}
    for line in need_file(path, "hand-off listing").read_text().splitlines():
        match = re.fullmatch(r"((?:bvh_engine|bvh_builder)/\S+)\s+(\d+)\s+([0-9a-f]{16})", line)
        if match:
            files[match[1]] = (int(match[2]), match[3])
        match = re.fullmatch(r"\s+(u_engine\d+)\s+(\w+) column, (\w+) row, (\w+)", line)
        if match:
            placements[match[1]] = (match[2], match[3], match[4])
    if not files:
        raise CheckFailed(f"{path} lists no file")
    return files, placements


def read_handoff_check(path):
    """[(item, text)] of the hand-off read-back, which must have passed but for items that
    signoff/pending lists, which the check then reports as open."""
    text = need_file(path, "hand-off read-back log").read_text()
    failed = re.findall(r"^FAIL\S* .*$", text, re.M)
    if failed or not re.search(r"^HANDOFF CHECK (PASS|OPEN)", text, re.M):
        raise CheckFailed(f"{path} did not pass: {(failed or ['no HANDOFF CHECK PASS or OPEN'])[0][:100]}")
    items = []
    for match in re.finditer(r"^(PASS|OPEN) handoff_(\w+): (.*)$", text, re.M):
        detail = re.sub(r" \(listed in signoff/pending\)$", "", match[3])
        items.append((match[2], detail if match[1] == "PASS" else f"open, listed in signoff/pending: {detail}"))
    if not items:
        raise CheckFailed(f"{path} lists no item")
    return items


# Tables of the integration notes

def pin_sides(top):
    pins = top.signal_pins()
    edges = defaultdict(list)
    for name in pins:
        edges[top.edge(name)].append(name)
    rows = []
    for edge in ("west", "east", "south", "north"):
        names = edges.get(edge, [])
        if not names:
            rows.append([edge, "", "no signal pins", ""])
            continue
        along = "y" if edge in ("west", "east") else "x"
        names.sort(key=lambda name: pins[name][along])
        layers = sorted({pins[name]["layer"] for name in names})
        buses = port_list(names)
        positions = [pins[name][along] for name in names]
        runs = [bus for bus, _ in itertools.groupby(bus_name(name) for name in names)]
        contiguous = len(runs) == len(set(runs))
        order = {"x": "west to east", "y": "south to north"}[along]
        ports = join_words(buses) + (f", in this order from {order}" if contiguous and len(buses) > 1 else "")
        fixed = {"west": "x = 0", "east": f"x = {microns(top.width)} um", "south": "y = 0",
                 "north": f"y = {microns(top.height)} um"}[edge]
        place = f"{fixed}, {along} from {min(positions):.1f} to {max(positions):.1f} um"
        rows.append([edge, " and ".join(layers), ports, place])
    return rows


def clock_insertion(top_report, engine_report, groups, engine_clocks, top):
    corners = ("SS", "TT", "FF")
    mean = [picoseconds(figure_of(top_report, f"clock_arrival_clk_func_{corner}_ns")) for corner in corners]
    skews = []
    count = None
    for corner in corners:
        text = item_of(top_report, "clocks", f"port_skew/func/{corner}/clk")
        match = parse(r"([\d.]+) ns \(at most [\d.]+\), (\S+) at [\d.]+, mean [\d.]+; \d+ of (\d+) port registers",
                      text, f"{top_report['_path']} port_skew/func/{corner}/clk")
        skews.append(match)
        count = int(match[3])
    farthest = register_name(skews[0][2])

    def flow(name):
        return groups.get((name, "slow")), groups.get((name, "fast"))

    every = flow("top, all")
    if None in every:
        raise CheckFailed("the clock group report has no group 'top, all' at both corners")
    engines = sorted(name for name, block in top.blocks.items() if block["master"] == ENGINE)
    links = {corner: [] for corner in ("slow", "fast")}
    for engine in engines:
        for corner in ("slow", "fast"):
            if (f"link {engine}", corner) not in groups:
                raise CheckFailed(f"the clock group report has no link group of {engine} at {corner}")
            links[corner].append(groups[(f"link {engine}", corner)][1])
            if engine not in engine_clocks[corner]:
                raise CheckFailed(f"the engine clock report has no row of {engine} at {corner}")
    alone = [picoseconds(figure_of(engine_report, f"clock_arrival_clk_func_{corner}_ns")) for corner in corners]
    pins = {corner: [engine_clocks[corner][engine][0] for engine in engines] for corner in ("slow", "fast")}
    registers = {corner: [engine_clocks[corner][engine][1] for engine in engines] for corner in ("slow", "fast")}
    return [
        ["top sign-off", "every top register, mean"] + mean,
        ["top sign-off", f"the top's {count:,} port registers, farthest from that mean "
                         f"({literal(farthest)} at SS)"] + [picoseconds(float(match[1])) for match in skews],
        ["top flow", "every top register, mean", f"{every[0][1]:.1f} ps", "", f"{every[1][1]:.1f} ps"],
        ["top flow", "every top register and SRAM", span(every[0][2:4], "ps"), "", span(every[1][2:4], "ps")],
        ["top flow", f"the {count_word(len(engines))} link capture groups, mean of each", span(links["slow"], "ps"),
         "", span(links["fast"], "ps")],
        ["top flow", "the engines' clock pins", span(pins["slow"], "ps"), "", span(pins["fast"], "ps")],
        ["top flow", "the engines' registers", span(registers["slow"], "ps"), "", span(registers["fast"], "ps")],
        ["engine sign-off", f"one engine alone, from its {literal('clk')} pin to its registers, mean"] + alone,
    ]


def grouped_ports(groups, ports, where):
    """[(group, [ports])] with every port of the level in exactly one group."""
    members = {}
    for index, group in enumerate(groups):
        for bus in group:
            members[bus] = index
    result = [(group, []) for group in groups]
    for port in sorted(ports):
        bus = bus_name(port)
        if bus not in members:
            raise CheckFailed(f"port {port} of {where} is in no group of the table; add it to {SCRIPT}")
        result[members[bus]][1].append(port)
    for group, found in result:
        if not found:
            raise CheckFailed(f"{where} has no port of the group {', '.join(group)}")
    return result


def group_label(group):
    return ", ".join(literal(name) for name in group)


def same_value(values):
    values = sorted(set(round(value * 1000, 1) for value in values))
    if len(values) == 1:
        return f"{values[0]:,.0f} ps"
    return f"{values[0]:,.0f} to {values[-1]:,.0f} ps"


def port_budgets(func, shift, top):
    delays = {"func": func.delays(), "shift": shift.delays()}
    constant = func.case_analysis()
    ports = [port for port in top.signal_pins() if port != "clk"]
    rows = []
    for group, found in grouped_ports(BUDGET_GROUPS, ports, "the top"):
        directions = {top.pins[port]["direction"] for port in found}
        edges = {top.edge(port) for port in found}
        if len(directions) != 1 or len(edges) != 1:
            raise CheckFailed(f"the group {', '.join(group)} spans directions {directions} or edges {edges}")
        direction = {"INPUT": "in", "OUTPUT": "out"}[directions.pop()]
        if all(port in constant for port in found):
            rows.append([edges.pop(), direction, group_label(group), "constant", "constant", "none"])
            continue
        cells = []
        for mode in ("func", "shift"):
            missing = [port for port in found if "max" not in delays[mode].get(port, {})]
            if missing:
                raise CheckFailed(f"port {missing[0]} has no maximum delay in mode {mode}")
            cells.append(same_value([delays[mode][port]["max"] for port in found]))
        missing = [port for port in found if "min" not in delays["func"].get(port, {})]
        if missing:
            raise CheckFailed(f"port {missing[0]} has no minimum delay in mode func")
        cells.append(same_value([delays["func"][port]["min"] for port in found]))
        rows.append([edges.pop(), direction, group_label(group)] + cells)
    return rows


def port_slack(setup, hold, shift_setup, shift_hold, top):
    ports = [port for port in top.signal_pins() if port not in ("clk", "scan_en")]
    rows = []
    for group, found in grouped_ports(SLACK_GROUPS, ports, "the top"):
        cells = []
        for timing, check in ((setup, "setup"), (hold, "hold")):
            worst = min(found, key=lambda port: timing.port_slack(port, check))
            text = picoseconds(timing.port_slack(worst, check), sign=True)
            if len(found) > 1:
                text += f"\n({literal(worst)})"
            cells.append(text)
        edges = {top.edge(port) for port in found}
        if len(edges) != 1:
            raise CheckFailed(f"the group {', '.join(group)} spans the edges {sorted(edges)}")
        rows.append([edges.pop(), group_label(group)] + cells)
    rows.append(["all", "every port, mode shift",
                 picoseconds(min(shift_setup.port_slack(port, "setup") for port in ports), sign=True),
                 picoseconds(min(shift_hold.port_slack(port, "hold") for port in ports), sign=True)])
    return rows


def scan_chains(engine_chains, top_chains, top_shift, engine_shift, engines, shift_period_ns):
    per_engine = len(engine_chains)
    for chain, bit, flops in engine_chains:
        if engine_shift.get(bit) != flops:
            raise CheckFailed(f"the engine's scan shift simulation has no clean chain of {flops} flops "
                              f"at scan_in[{bit}]")
    owners = {}
    for engine in engines:
        number = int(re.search(r"(\d+)$", engine)[1])
        for chain, bit, flops in engine_chains:
            owners[number * per_engine + bit] = ("engine", number, chain, flops)
    for chain, bit, flops in top_chains:
        if bit in owners:
            raise CheckFailed(f"scan_in[{bit}] carries a chain of the top and one of an engine")
        owners[bit] = ("top", None, chain, flops)
    if sorted(owners) != list(range(len(owners))):
        raise CheckFailed(f"the chains do not fill scan_in[{len(owners) - 1}:0]")
    for bit, owner in owners.items():
        if top_shift.get(bit) != owner[3]:
            raise CheckFailed(f"the top's scan shift simulation has no clean chain of {owner[3]} flops "
                              f"at scan_in[{bit}]")
    if sorted(top_shift) != sorted(owners):
        raise CheckFailed("the top's scan shift simulation shifted other chains than the chain files hold")

    runs = []
    for bit in sorted(owners):
        kind, number, chain, flops = owners[bit]
        if runs and runs[-1]["key"] == (kind, flops) and runs[-1]["bits"][-1] == bit - 1:
            runs[-1]["bits"].append(bit)
            runs[-1]["chains"].append((number, chain))
        else:
            runs.append({"key": (kind, flops), "bits": [bit], "chains": [(number, chain)]})
    rows = []
    for run in runs:
        kind, flops = run["key"]
        bits = run["bits"]
        label = f"{bits[0]}" if len(bits) == 1 else f"{bits[0]} to {bits[-1]}"
        chains = sorted(chain for _, chain in run["chains"])
        if kind == "engine" and len(run["chains"]) == len(engines) * per_engine:
            what = f"the {count_word(per_engine)} chains of each engine"
        elif kind == "engine":
            what = f"engine chains {', '.join(f'{chain} of u_engine{number}' for number, chain in run['chains'])}"
        elif len(chains) == 1:
            what = f"the top's chain {chains[0]}"
        else:
            what = f"the top's chains {chains[0]} to {chains[-1]}"
        rows.append([label, what, f"{flops:,}", "yes" if flops % 2 else "no"])
    total = sum(owner[3] for owner in owners.values())
    longest = max(owner[3] for owner in owners.values())
    load_us = longest * shift_period_ns / 1000
    figures = {"scan_chains": f"{len(owners)}", "scan_flops": f"{total:,}", "scan_load_edges": f"{longest:,}",
               "scan_load_time": f"{load_us:g} us", "shift_frequency": f"{1000 / shift_period_ns:g} MHz"}
    return rows, figures


def power_grid(levels):
    rows = []
    for name, layout in levels:
        kinds = defaultdict(lambda: defaultdict(set))
        rails = {}
        for net, layer, width, kind, x0, y0, x1, y1 in layout.shapes:
            width = int(width)
            if kind == "FOLLOWPIN" and width:
                rails[layer] = width / layout.units
            elif kind == "STRIPE" and width:
                vertical = x1 == "*" or x0 == x1
                position = int(x0) if vertical else int(y0)
                kinds[(layer, width, vertical)][net].add(position)
        if not rails and not kinds:
            raise CheckFailed(f"{layout.path} holds no supply rails or straps")
        for layer in sorted(set(rails) | {key[0] for key in kinds}, key=lambda text: int(text[1:])):
            if layer in rails:
                rows.append([name, layer, "rails along every row", f"{microns(rails[layer])} um", "", ""])
            for (shape_layer, width, vertical), nets in sorted(kinds.items()):
                if shape_layer != layer:
                    continue
                pitches = set()
                for positions in nets.values():
                    ordered = sorted(positions)
                    steps = Counter(b - a for a, b in zip(ordered, ordered[1:]))
                    if not steps:
                        raise CheckFailed(f"{layout.path}: one {layer} strap of its net, so no pitch")
                    pitches.add(steps.most_common(1)[0][0])
                if len(pitches) != 1:
                    raise CheckFailed(f"{layout.path}: {layer} straps of width {width} have pitches {sorted(pitches)}")
                pitch = pitches.pop()
                rows.append([name, layer, "straps, " + ("vertical" if vertical else "horizontal"),
                             f"{microns(width / layout.units)} um", f"{microns(pitch / layout.units)} um",
                             f"{100 * width / pitch:.0f}%"])
    return rows


def ir_drop(top_report, engine_report, engines):
    drops = {}
    for level, report in (("top", top_report), ("engine", engine_report)):
        for rail in ("VDD", "VSS"):
            text = item_of(report, "ir", f"drop/{rail}")
            match = parse(r"([\d.]+) % \(at most ([\d.]+)\), ([\d.]+) mV at (\S+)", text,
                          f"{report['_path']} drop/{rail}")
            drops[(level, rail)] = (float(match[1]), float(match[2]), float(match[3]), match[4])

    def cell(level, rail):
        percent, _, millivolts, where = drops[(level, rail)]
        text = f"{percent:.2f}% ({millivolts:.1f} mV)" if millivolts >= 10 else f"{percent:.2f}% ({millivolts:.2f} mV)"
        return text + (f" in {literal(where)}" if where in engines else "")

    rows = []
    for level, label in (("top", "top"), ("engine", "each engine")):
        shares = {drops[(level, rail)][1] for rail in ("VDD", "VSS")}
        if len(shares) != 1:
            raise CheckFailed(f"the {level}'s rails have different limits {sorted(shares)}")
        rows.append([label, cell(level, "VDD"), cell(level, "VSS"), f"{shares.pop():g}%"])
    total_share = drops[("top", "VDD")][1] + drops[("engine", "VDD")][1]
    rows.append(["sum, upper bound"]
                + [f"{drops[('top', rail)][0] + drops[('engine', rail)][0]:.2f}%" for rail in ("VDD", "VSS")]
                + [f"{total_share:g}%"])
    return rows


def instance_power(path, master):
    """[total mW] of every instance of a master in sign-off's power table."""
    values = []
    lines = need_file(path, "power table").read_text().splitlines()
    header = lines[0].split("\t")
    if header[:2] != ["instance", "cell"] or "total_w" not in header:
        raise CheckFailed(f"{path} does not start with its header")
    column = header.index("total_w")
    for line in lines[1:]:
        fields = line.split("\t")
        if len(fields) > 1 and fields[1] == master:
            values.append(float(fields[column]) * 1000)
    return values


def power(top_report, engine_report, top_run, engine_run, added_mw):
    engine_total = figure_of(engine_report, "power_mw")
    stated = note_of(top_report, "power", r"each bvh_engine counts with the ([\d.]+) mW of its own run")
    # The note states the engine's power to as many places as it prints; compare at those
    decimals = len(stated[1].split(".")[1]) if "." in stated[1] else 0
    if f"{engine_total:.{decimals}f}" != stated[1]:
        raise CheckFailed(f"the top's power counts each engine with {stated[1]} mW, but the engine's run gives "
                          f"{engine_total:.{decimals}f} mW: the two reports are not of one run")
    engines = instance_power(Path(top_run) / "power" / "instances.tsv", ENGINE)
    top_srams = instance_power(Path(top_run) / "power" / "instances.tsv", SRAM)
    engine_srams = instance_power(Path(engine_run) / "power" / "instances.tsv", SRAM)
    if not engines or not top_srams or not engine_srams:
        raise CheckFailed("the power tables hold no engine or no SRAM")

    engine_macros = figure_of(engine_report, "macro_power_mw")
    if abs(engine_macros - (sum(engine_srams) + added_mw * len(engine_srams))) > 0.05:
        raise CheckFailed(f"the engine's SRAM power {engine_macros:.2f} mW is not its SRAMs' Liberty figure "
                          f"plus {added_mw:g} mW each")
    top_total = figure_of(top_report, "power_mw")
    top_macros = figure_of(top_report, "macro_power_mw")
    top_sram_power = top_macros - len(engines) * engine_total
    if abs(top_sram_power - (sum(top_srams) + added_mw * len(top_srams))) > 0.05:
        raise CheckFailed(f"the top's block power {top_macros:.2f} mW is not {len(engines)} engines and its SRAMs")
    srams = len(top_srams) + len(engines) * len(engine_srams)
    sram_power = top_sram_power + len(engines) * engine_macros
    energy = figure_of(top_report, "workload_energy_nj")
    duration = figure_of(top_report, "workload_ns")
    run = parse(r"on the run (\S+), mode (\w+), corner (\w+)", item_of(top_report, "power", "total"),
                f"{top_report['_path']} power total")
    rows = [
        [f"{count_word(len(engines))} engines, {engine_total:.1f} mW each", f"{len(engines) * engine_total:.1f} mW"],
        [f"of which the engines' {len(engines) * len(engine_srams)} SRAMs", f"{len(engines) * engine_macros:.1f} mW"],
        [f"the top's {count_word(len(top_srams))} SRAMs", f"{top_sram_power:.1f} mW"],
        ["the top's own cells", f"{top_total - top_macros:.1f} mW"],
        ["builder", f"{top_total:.1f} mW"],
        [f"the {srams} SRAMs together", f"{sram_power:.1f} mW"],
        [f"of which the {added_mw:g} mW added to each", f"{srams * added_mw:.1f} mW"],
        [f"energy of the run, {duration:,.1f} ns", f"{energy:,.0f} nJ"],
    ]
    figures = {"engine_power": f"{engine_total:.1f} mW", "builder_power": f"{top_total:.1f} mW",
               "sram_power": f"{sram_power:.1f} mW", "power_corner": run[3]}
    return rows, figures, run


def quadrant(top, engine, block):
    """Row and column of a block, from its centre."""
    row = "north" if block["y"] + engine.height / 2 > top.height / 2 else "south"
    column = "west" if block["x"] + engine.width / 2 < top.width / 2 else "east"
    return row, column


def engine_instances(top, engine):
    rows = []
    for name, block in sorted(top.blocks.items()):
        if block["master"] != ENGINE:
            continue
        row, column = quadrant(top, engine, block)
        row, column = row[0].upper(), column[0].upper()
        rows.append([literal(name), row + column, f"{block['x']:.3f}, {block['y']:.3f}", block["orient"]])
    if not rows:
        raise CheckFailed(f"{top.path} holds no {ENGINE} instance")
    return rows


def limited_checks(top_report, engine_report, shift, run):
    def drc(report):
        rules = parse(r"ran (\d+) rules", item_of(report, "drc", "deck"), f"{report['_path']} drc deck")[1]
        windows = note_of(report, "drc", r"the deck ran on (\d+) of the die's (\d+) windows")
        markers = note_of(report, "drc", r"(\d+) markers lie in \d+ rules that stock blocks break too")
        return int(rules), int(windows[1]), int(windows[2]), int(markers[1])

    engine_drc = drc(engine_report)
    top_drc = drc(top_report)
    if engine_drc[0] != top_drc[0]:
        raise CheckFailed(f"the two levels ran different decks ({engine_drc[0]} and {top_drc[0]} rules)")
    black_boxes = note_of(top_report, "drc", r"black boxes with no layout, taken as their LEF pins: (.+)")[1]
    boxes = join_words([literal(name) for name in black_boxes.split(", ")])

    note_of(top_report, "lvs", r"has no LVS deck")
    traced = note_of(top_report, "lvs", r"traced to their pins, and not checked inside: (.+)")[1]
    antenna = check_of(top_report, "antenna")
    if antenna["status"] == "n/a":
        note_of(top_report, "antenna", r"no antenna rules")
        antenna_row = ["antenna", "not run", "every antenna rule, since the kit has none"]
    else:
        antenna_row = ["antenna", "every net of both levels", "nothing"]
    not_flat = note_of(top_report, "slack", r"not flat: (.+)")[1]
    mode = note_of(top_report, "equiv", r"compared only with (\w+) = (\d)")
    outputs = []
    for report in (engine_report, top_report):
        match = note_of(report, "equiv", r"outputs not compared: (.+?)(?: and (\d+) more)?$")
        outputs.append(len(match[1].split(", ")) + int(match[2] or 0))
    shift_case = shift.case_analysis().get("scan_en")
    if shift_case is None:
        raise CheckFailed(f"{shift.path} holds scan_en by no case analysis")
    for path in ("checks/flat_timing/flat_func_SS.log", "checks/shift_timing/flat_SS.log",
                 "checks/scan_shift_bvh_builder/simulation.log"):
        need_file(Path(run) / path, "own check log")

    return [
        ["DRC", f"the deck's {engine_drc[0]} rules on {engine_drc[1]:,} of the engine's {engine_drc[2]:,} windows "
                f"and {top_drc[1]:,} of the top's {top_drc[2]:,}",
         f"the other windows, which a different ``--seed`` would draw (not run), the inside of {boxes}, and "
         f"{engine_drc[3]:,} markers in the engine and {top_drc[3]:,} in the top of rules that stock blocks "
         "also break"],
        ["LVS", "metal and vias traced to the cells' pins",
         f"device extraction, since the kit has no LVS deck, the inside of {boxes}, and at the top the inside of "
         f"{join_words([literal(name) for name in traced.split(', ')])}, which is traced to its pins"],
        antenna_row,
        ["top timing", f"the top with the timing model of {literal(not_flat)}",
         "the flat paths, which the project's flat timing check covers"],
        ["equivalence", f"mode func ({literal(mode[1])} = {mode[2]})",
         f"the scan outputs ({outputs[0]} of the engine, {outputs[1]} of the top), which the scan shift "
         "simulation covers"],
        ["shift timing", f"{literal('scan_en')} held at {shift_case}",
         "the scan paths of registers behind clock gates, which get no clock there and which the post-route "
         "shift check covers"],
    ]


# Tables of the hand-off page

def views(files, level, patterns):
    """Rows of a level's hand-off files.

    A described file that is absent is left to the read-back's own file list, which release 1.1.1
    had without the spare cell listings.
    """
    rows = []
    for name, (size, digest) in sorted(files.items()):
        if not name.startswith(level + "/"):
            continue
        base = name.split("/", 1)[1]
        matches = [(index, re.fullmatch(pattern, base)) for index, (pattern, _) in enumerate(patterns)]
        matches = [(index, match) for index, match in matches if match]
        if len(matches) != 1:
            raise CheckFailed(f"the hand-off file {name} matches {len(matches)} descriptions in {SCRIPT}")
        index, match = matches[0]
        rows.append([literal(base), patterns[index][1].format(**match.groupdict()), f"{size:,}", digest])
    return rows


def handoff_placements(top, engine, stated):
    rows = []
    height = microns(engine.height)
    width = microns(engine.width)
    transforms = {"R0": "(x, y)", "MX": f"(x, {height} - y)", "MY": f"({width} - x, y)",
                  "R180": f"({width} - x, {height} - y)"}
    for name, block in sorted(top.blocks.items()):
        if block["master"] != ENGINE:
            continue
        row, column = quadrant(top, engine, block)
        if stated.get(name) != (column, row, block["orient"]):
            raise CheckFailed(f"the hand-off listing places {name} at {stated.get(name)}, the DEF at "
                              f"{(column, row, block['orient'])}")
        if block["orient"] not in transforms:
            raise CheckFailed(f"{name} is placed {block['orient']}, which the table can't state")
        rows.append([literal(name), row, block["orient"], transforms[block["orient"]]])
    return rows


def readback(items):
    """Rows of the read-back, with an item that reads alike at every corner given once."""
    corners = ("slow", "typical", "fast")
    texts = dict(items)
    rows = []
    done = set()
    for name, text in items:
        if name in done:
            continue
        # Keep the project's own words and leave out a timer's message quoted at the end
        text = re.sub(r"\s*\((?:Found|Warning|Error)\b[^)]*\)$", "", text)
        corner = next((corner for corner in corners if f"_{corner}_" in f"_{name}_"), None)
        if corner:
            names = [re.sub(rf"(?<![^_]){corner}(?![^_])", other, name) for other in corners]
            general = [texts.get(other_name, "").replace(other, "CORNER")
                       for other_name, other in zip(names, corners)]
            if all(names_text == general[0] for names_text in general) and all(n in texts for n in names):
                done.update(names)
                rows.append([literal(re.sub(rf"(?<![^_]){corner}(?![^_])", "CORNER", name)),
                             "at each corner, " + escaped(general[0])])
                continue
        rows.append([literal(name), escaped(text)])
    return rows


# Checking that the run is of the commit

def git(*arguments):
    result = subprocess.run(["git", *arguments], capture_output=True)
    if result.returncode:
        raise CheckFailed(f"git {' '.join(arguments)}: {result.stderr.decode(errors='replace').strip()}")
    return result.stdout


def check_digests(path, reports, commit):
    """Fail unless the released layouts' recorded digests are those that sign-off judged, and the
    locked copies' those of the commit."""
    judged = {}
    for report in reports:
        judged.update(report["inputs"])
    count = 0
    for number, line in enumerate(need_file(path, "release digests").read_text().splitlines(), 1):
        if not line.strip() or line.startswith("#"):
            continue
        match = re.fullmatch(r"([0-9a-f]{64})  (\S+)", line)
        if not match:
            raise CheckFailed(f"{path} line {number} can't be read: {line[:80]}")
        if not match[2].startswith("build/"):
            committed = hashlib.sha256(git("show", f"{commit}:{match[2]}")).hexdigest()
            if committed != match[1]:
                raise CheckFailed(f"{match[2]}: commit {commit} holds {committed[:16]}, the release recorded "
                                  f"{match[1][:16]}")
            count += 1
            continue
        if match[2] not in judged:
            raise CheckFailed(f"{match[2]} of {path} is no input of the sign-off runs")
        if judged[match[2]] != match[1]:
            raise CheckFailed(f"{match[2]}: sign-off judged {judged[match[2]][:16]}, the release recorded "
                              f"{match[1][:16]}")
        count += 1
    if not count:
        raise CheckFailed(f"{path} names no file")
    return count


def check_commit(reports, commit, run):
    """Fail unless every committed input that sign-off read is the commit's own file."""
    checked = 0
    for report in reports:
        for path, digest in report["inputs"].items():
            if path.startswith("build/"):
                local = Path(run) / path[len("build/"):]
                if local.suffix == ".def" and local.is_file() and sha256(local) != digest:
                    raise CheckFailed(f"{local} is not the layout that {report['_path']} judged")
                continue
            if hashlib.sha256(git("show", f"{commit}:{path}")).hexdigest() != digest:
                raise CheckFailed(f"{path} of commit {commit} is not the file that {report['_path']} read")
            checked += 1
    return checked


def main():
    parser = argparse.ArgumentParser(description=__doc__)
    parser.add_argument("--run", required=True, help="build folder of the release's runs")
    parser.add_argument("--commit", required=True, help="commit that the runs built")
    parser.add_argument("--release", required=True)
    parser.add_argument("--label", help="name of the run in the captions (the clean rebuild of the commit)")
    parser.add_argument("--engine-report", help="engine's sign-off report in place of the run folder's")
    parser.add_argument("--top-report", help="top's sign-off report in place of the run folder's")
    parser.add_argument("--digests", help="the release's record of its layouts' digests")
    parser.add_argument("--top-folder", default=TOP,
                        help="folder of the top's routed layout and clock reports in the run folder; an ECO's")
    parser.add_argument("--top-signoff", default=f"{TOP}_full", help="folder of the top's sign-off run")
    parser.add_argument("--checks", default="checks", help="folder of the own checks in the run folder")
    parser.add_argument("--handoff", default="handoff", help="folder of the hand-off in the run folder")
    parser.add_argument("--out", default="doc/generated")
    args = parser.parse_args()
    run = Path(args.run)
    commit = git("rev-parse", "--short=7", f"{args.commit}^{{commit}}").decode().strip()
    label = args.label or f"clean rebuild of commit {commit}"
    header = (f".. Generated by {SCRIPT} (make doc-tables) from the {label}, run folder {args.run}, "
              f"for release {args.release}. Edit the script, not this file.\n\n")

    # Sign-off runs and their commit
    engine_run = run / "signoff" / f"{ENGINE}_full"
    top_run = run / "signoff" / args.top_signoff
    engine_report = load_report(args.engine_report or engine_run / "report.json")
    top_report = load_report(args.top_report or top_run / "report.json")
    progress(f"sign-off reports: engine {engine_report['verdict']}, top {top_report['verdict']}")
    checked = check_commit([engine_report, top_report], commit, run)
    progress(f"{checked} committed inputs of the two sign-off runs are those of commit {commit}")
    if args.digests:
        count = check_digests(args.digests, [engine_report, top_report], commit)
        progress(f"the {count} files of {args.digests} are those that sign-off judged or the commit holds")

    # Layouts
    engine = Layout(run / ENGINE / "final.def", {SRAM})
    top = Layout(run / args.top_folder / "final.def", {ENGINE, SRAM})
    engines = sorted(name for name, block in top.blocks.items() if block["master"] == ENGINE)
    progress(f"layouts: engine {microns(engine.width)} x {microns(engine.height)} um, top with {len(engines)} engines")

    # Timing sessions of the top's sign-off
    timing = {(mode, corner): Timing(top_run / "timing" / mode / corner / "sta.tsv")
              for mode in ("func", "shift") for corner in ("SS", "FF")}

    tables = {}
    caption = f", {label}"
    tables["pin_sides.rst"] = table(
        f"Pin sides, in builder coordinates with the origin at the lower left corner{caption}",
        ["Edge", "Layer", "Ports", "Place"], pin_sides(top), [6, 5, 52, 32])
    progress("pin sides read from the top's DEF")

    groups = read_clock_groups(run / args.top_folder / "reports" / "clock_final_groups.txt")
    engine_clocks = read_engine_clocks(run / args.top_folder / "reports" / "clock_engines.txt")
    tables["clock_insertion.rst"] = table(
        f"Clock insertion delay from ``clk``{caption}", ["Run", "Registers", "SS", "TT", "FF"],
        clock_insertion(top_report, engine_report, groups, engine_clocks, top), [15, 36, 17, 9, 17])
    progress("clock insertion read from both sign-off runs and the top's clock reports")

    tables["port_budgets.rst"] = table(
        f"Budgets at the builder's ports, as the top's sign-off applied them{caption}",
        ["Edge", "Dir", "Ports", "Outside,\nfunc", "Outside,\nshift", "Hold\nminimum"],
        port_budgets(timing[("func", "SS")], timing[("shift", "SS")], top), [6, 5, 32, 10, 10, 8])
    tables["port_slack.rst"] = table(
        f"Worst slack at the builder's ports with these budgets, mode func{caption}",
        ["Edge", "Ports", "Setup at SS", "Hold at FF"],
        port_slack(timing[("func", "SS")], timing[("func", "FF")], timing[("shift", "SS")], timing[("shift", "FF")],
                   top), [6, 32, 24, 24])
    progress("port budgets and slack read from the top's sign-off timing")

    chain_rows, scan_figures = scan_chains(
        read_chains(run / ENGINE / "scan_chains.txt"), read_chains(run / TOP / "scan_chains.txt"),
        read_shift_log(run / args.checks / f"scan_shift_{TOP}" / "simulation.log"),
        read_shift_log(run / "checks" / f"scan_shift_{ENGINE}" / "simulation.log"),
        engines, timing[("shift", "SS")].period())
    tables["scan_chains.rst"] = table(f"Scan chains{caption}", ["Bits", "Chains", "Flops each", "Inverts"],
                                      chain_rows, [12, 39, 13, 11])
    progress(f"scan chains: {scan_figures['scan_chains']} chains, {scan_figures['scan_flops']} flops, "
             "every one shifted")

    tables["power_grid.rst"] = table(
        f"Power grid as routed{caption}", ["Level", "Layer", "Shapes", "Width", "Pitch per net", "Share per net"],
        power_grid([("engine", engine), ("top", top)]), [8, 5, 22, 9, 13, 13])

    limits = tomllib.loads(git("show", f"{commit}:signoff/{TOP}.limits.toml").decode())
    added_mw = limits.get("power", {}).get("macro_mw", {}).get(SRAM)
    if added_mw is None:
        raise CheckFailed(f"signoff/{TOP}.limits.toml of commit {commit} adds no power to {SRAM}")
    power_rows, power_figures, power_run = power(top_report, engine_report, top_run, engine_run, added_mw)
    tables["ir_drop.rst"] = table(
        f"Static IR drop, workload power at {power_run[3]}{caption} (estimates)",
        ["Level", "``VDD``", "``VSS``", "Share"], ir_drop(top_report, engine_report, engines), [21, 28, 28, 11])
    tables["power.rst"] = table(
        f"Power of the workload run at {power_run[3]}{caption} (estimates)", ["Part", "Power"], power_rows, [49, 11])
    progress(f"IR drop and power read from both sign-off runs, builder {power_figures['builder_power']}")

    tables["engine_instances.rst"] = table(
        f"Engine instances in the builder{caption}", ["Instance", "Place", "Lower left", "Orientation"],
        engine_instances(top, engine), [14, 8, 16, 13])
    tables["limited_checks.rst"] = table(
        f"Checks with a limited reach, whole sign-off runs of the {label}",
        ["Check", "What it covered", "What it left out"],
        limited_checks(top_report, engine_report, timing[("shift", "SS")], run), [12, 44, 38])
    progress("checks with a limited reach read from both sign-off reports")

    # Hand-off
    files, stated = read_manifest(run / args.handoff / "MANIFEST.txt")
    for name, (level, path) in JUDGED_FILES.items():
        path = path.replace(f"build/{TOP}/", f"build/{args.top_folder}/")
        report = engine_report if level == ENGINE else top_report
        if name not in files:
            raise CheckFailed(f"the hand-off listing has no {name}")
        if path not in report["inputs"] or not report["inputs"][path].startswith(files[name][1]):
            raise CheckFailed(f"the hand-off's {name} is not the file {path} that {report['_path']} judged")
    tables["handoff_engine_views.rst"] = table(
        f"Views of the engine, in ``bvh_engine/``{caption}", ["File", "Contents", "Bytes", "SHA-256, start"],
        views(files, ENGINE, ENGINE_VIEWS), [30, 40, 11, 16])
    tables["handoff_top_views.rst"] = table(
        f"Views of the top, in ``bvh_builder/``{caption}", ["File", "Contents", "Bytes", "SHA-256, start"],
        views(files, TOP, TOP_VIEWS), [32, 40, 11, 16])
    tables["handoff_placements.rst"] = table(
        f"Engine instances{caption}", ["Instance", "Row", "Orientation", "Pin at (x, y) of the abstract lies at"],
        handoff_placements(top, engine, stated), [14, 8, 13, 38])
    tables["handoff_readback.rst"] = table(
        f"Read-back items of ``make handoff-check``{caption}", ["Item", "Result"],
        readback(read_handoff_check(run / args.handoff / "handoff_check.log")), [30, 64])
    progress(f"hand-off: {len(files)} files, the judged layouts and views among them, read back")

    # Figures that the text quotes
    substitutions = {"release": args.release, "commit": commit, "run": label}
    substitutions.update(scan_figures)
    substitutions.update(power_figures)
    text = "".join(f".. |{key}| replace:: {value}\n" for key, value in substitutions.items())
    tables["run.rst"] = text

    # Write every file or none
    out = Path(args.out)
    out.mkdir(parents=True, exist_ok=True)
    with tempfile.TemporaryDirectory(dir=out) as folder:
        for name, body in tables.items():
            (Path(folder) / name).write_text(header + body)
        for name in tables:
            shutil.move(str(Path(folder) / name), out / name)
    progress(f"wrote {len(tables)} files to {out}")
    print("DOC TABLES PASS", flush=True)
    return 0


if __name__ == "__main__":
    main_wrapper(main)
