#!/usr/bin/env python3
"""Placed cells by class"""

import argparse
import csv
import re
import sys
from collections import Counter, defaultdict
from pathlib import Path

sys.path.insert(0, str(Path(__file__).resolve().parent))
import defread  # noqa: E402
import spares  # noqa: E402
from checklib import Checker, CheckFailed, main_wrapper, need_file, progress  # noqa: E402

# Figure of the requirements (Gordonia-BVH hand-off), cells as placed over all levels
REQUIRED_CELLS = 118000

# Release 1.1's own aim for the cells placed over all levels, which spare cells do not count
# against, since they were added after it was set
PLACED_AIM = 156000

# Classes in the order of the table. Tie cells are known by their master, synthesized cells
# by a name that the synthesized netlist holds too (sizing and the scan swap keep the name),
# and the cells that the layout adds by their whole name.
CLASSES = [
    ("synthesized", "synthesized logic, scan flops included"),
    ("hold", "hold buffers (hold*)"),
    ("repair", "setup and slew repair (rebuffer*, remap*, max_length*, wire*)"),
    ("load_slew", "load slew repeaters (load_slew*)"),
    ("clock", "clock tree (clkbuf*, clkload*, clock_*, SRAM leaves)"),
    ("scan_enable", "scan enable tree (scan_en_buffer*)"),
    ("port_buffer", "port buffers (*_port_buffer, input*, output*)"),
    ("tie", "tie cells (TIEHI, TIELO)"),
    ("spare", "spare cells (spare_<row>_<column>_<role>)"),
]
NAME_PATTERNS = [
    ("hold", r"hold\d+"),
    ("repair", r"(rebuffer|remap|max_length|max_cap|max_fanout|fanout|split|clone|wire)\d+"),
    ("load_slew", r"load_slew\d+"),
    ("clock", r"clkbuf_\S+|clkload\d+|clock_(trunk|engine|run|root|skew|sram|gate)_\S+"),
    ("clock", r"\S+_clock_buffer"),
    ("scan_enable", r"scan_en_buffer_\d+"),
    ("port_buffer", r"\S+_port_buffer|input\d+|output\d+"),
]
TIE_MASTER = re.compile(r"TIE(HI|LO)")
# Left out of the count as the layout figures leave them out: fill, decap and taps by master,
# and every block (SRAMs, hardened partitions)
PHYSICAL_MASTER = re.compile(r"(FILL|DECAP|TAPCELL)", re.I)
REPEATER_MASTER = re.compile(r"(BUF|INV|HB|CKINV)")
REGISTER_MASTER = re.compile(r"(DFF|SDF|DHL|DLL)")
GATE_MASTER = re.compile(r"ICG")

TOKEN = re.compile(r"""
    (?P<space>\s+)
  | (?P<comment>//[^\n]*|/\*.*?\*/)
  | (?P<escaped>\\\S+)
  | (?P<name>[A-Za-z_][\w$]*)
  | (?P<constant>\d*'[bBoOdDhH][0-9a-fA-FxXzZ_]+)
  | (?P<number>\d+)
  | (?P<symbol>[()\[\]{}:;,.=])
  | (?P<bad>.)
""", re.X | re.S)
DECLARATIONS = {"input", "output", "inout", "wire"}
COMPONENT = re.compile(r"""\s*-\s+(\S+)\s+(\S+)
    (\s+\+\s+(
        (PLACED|FIXED|COVER)\s+\(\s*-?\d+\s+-?\d+\s*\)\s+F?[NSEW]
      | UNPLACED
      | SOURCE\s+(NETLIST|DIST|USER|TIMING)
      | WEIGHT\s+\d+
      | REGION\s+\S+
      | HALO\s+(SOFT\s+)?\d+\s+\d+\s+\d+\s+\d+))*
    \s*;\s*""", re.X)


class Netlist:
    """Ports, nets and cells of one module of a structural netlist."""

    def __init__(self, path, module):
        self.path = path
        self.module = module
        self.ports = {}
        self.vectors = {}
        self.cells = {}
        self.aliases = {}


class Parser:
    """Tokens of a structural netlist, read statement by statement."""

    def __init__(self, path):
        self.path = path
        self.text = need_file(path, "netlist").read_text(errors="replace")
        self.tokens = []
        for match in TOKEN.finditer(self.text):
            kind = match.lastgroup
            if kind in ("space", "comment"):
                continue
            if kind == "bad":
                self.fail(match.start(), f"character {match[0]!r} can't be read")
            self.tokens.append((kind, match[0], match.start()))
        self.index = 0

    def fail(self, position, reason):
        line = self.text.count("\n", 0, position) + 1
        source = self.text.splitlines()[line - 1].strip() if self.text else ""
        raise CheckFailed(f"{self.path} line {line} can't be read ({reason}): {source[:80]}")

    def peek(self):
        if self.index >= len(self.tokens):
            return ("end", "", len(self.text))
        return self.tokens[self.index]

    def take(self, *expected):
        token = self.peek()
        if token[0] == "end":
            self.fail(token[2], "the file ends inside a statement")
        if expected and token[1] not in expected and token[0] not in expected:
            self.fail(token[2], f"expected {' or '.join(expected)}, found {token[1]!r}")
        self.index += 1
        return token

    def identifier(self):
        kind, text, position = self.take("name", "escaped")
        return text[1:] if kind == "escaped" else text

    def number(self):
        return int(self.take("number")[1])

    def range(self):
        self.take("[")
        high = self.number()
        self.take(":")
        low = self.number()
        self.take("]")
        return high, low


def bits(high, low):
    step = -1 if high >= low else 1
    return list(range(high, low + step, step))


def net_reference(parser, netlist):
    """Net names of one connection, most significant first, None for a constant bit."""
    kind, text, position = parser.peek()
    if text == ")":
        return []
    if text == "{":
        parser.take("{")
        nets = net_reference(parser, netlist)
        while parser.peek()[1] == ",":
            parser.take(",")
            nets += net_reference(parser, netlist)
        parser.take("}")
        return nets
    if kind == "constant":
        parser.take()
        width = re.match(r"\d*", text)[0]
        return [None] * (int(width) if width else 1)
    name = parser.identifier()
    if kind == "name" and parser.peek()[1] == "[":
        parser.take("[")
        high = parser.number()
        if parser.peek()[1] == ":":
            parser.take(":")
            low = parser.number()
            parser.take("]")
            return [f"{name}[{bit}]" for bit in bits(high, low)]
        parser.take("]")
        return [f"{name}[{high}]"]
    if kind == "name" and name in netlist.vectors:
        return [f"{name}[{bit}]" for bit in bits(*netlist.vectors[name])]
    return [name]


def read_netlist(path, module):
    """The one module of a structural netlist, with every statement read or a failure."""
    parser = Parser(path)
    modules = []
    while parser.peek()[0] != "end":
        parser.take("module")
        netlist = Netlist(path, parser.identifier())
        modules.append(netlist)
        parser.take("(")
        while parser.peek()[1] != ")":
            parser.identifier()
            if parser.peek()[1] == ",":
                parser.take(",")
        parser.take(")")
        parser.take(";")
        while parser.peek()[1] != "endmodule":
            read_statement(parser, netlist)
        parser.take("endmodule")
    if len(modules) != 1:
        raise CheckFailed(f"{path} holds {len(modules)} modules, and only a netlist of one can be counted")
    if module and modules[0].module != module:
        raise CheckFailed(f"{path} holds module {modules[0].module}, not {module}")
    return modules[0]


def read_statement(parser, netlist):
    kind, text, position = parser.peek()

    # Ports and wires
    if text in DECLARATIONS:
        parser.take()
        vector = parser.range() if parser.peek()[1] == "[" else None
        while True:
            name = parser.identifier()
            if vector:
                netlist.vectors[name] = vector
            if text != "wire":
                netlist.ports[name] = (text, vector)
            if parser.peek()[1] != ",":
                break
            parser.take(",")
        parser.take(";")
        return

    # Nets joined by an assignment
    if text == "assign":
        parser.take()
        left = net_reference(parser, netlist)
        parser.take("=")
        right = net_reference(parser, netlist)
        parser.take(";")
        if len(left) != len(right):
            parser.fail(position, f"an assignment of {len(right)} bits to {len(left)}")
        for target, source in zip(left, right):
            netlist.aliases[target] = source
        return

    # Cell instances
    if kind not in ("name", "escaped"):
        parser.fail(position, f"no statement starts with {text!r}")
    master = parser.identifier()
    name = parser.identifier()
    if name in netlist.cells:
        parser.fail(position, f"instance {name} appears twice")
    parser.take("(")
    pins = []
    while parser.peek()[1] != ")":
        parser.take(".")
        pin = parser.identifier()
        parser.take("(")
        pins.append((pin, net_reference(parser, netlist)))
        parser.take(")")
        if parser.peek()[1] == ",":
            parser.take(",")
    parser.take(")")
    parser.take(";")
    netlist.cells[name] = (master, pins)


def read_lef_pins(paths):
    """{macro: {pin without bit index: direction}} from LEF files."""
    pins = {}
    for path in paths:
        text = need_file(path, "LEF").read_text()
        for macro in re.finditer(r"^MACRO\s+(\S+)(.*?)^END\s+\1\b", text, re.M | re.S):
            directions = pins.setdefault(macro[1], {})
            for pin in re.finditer(r"^\s*PIN\s+(\S+)(.*?)^\s*END\s+\1\s*$", macro[2], re.M | re.S):
                direction = re.search(r"DIRECTION\s+(\w+)", pin[2])
                if not direction:
                    raise CheckFailed(f"{path}: pin {pin[1]} of {macro[1]} has no direction")
                directions[re.sub(r"\[\d+\]$", "", pin[1])] = direction[1]
    return pins


def read_def_components(path):
    """{instance: master} of a DEF's COMPONENTS section, every statement read or a failure."""
    components = {}
    declared = None
    statement = ""
    first_line = 0
    with open(need_file(path, "DEF")) as handle:
        for number, line in enumerate(handle, 1):
            if declared is None:
                match = re.match(r"COMPONENTS\s+(\d+)\s*;", line)
                if match:
                    declared = int(match[1])
                continue
            if line.startswith("END COMPONENTS"):
                break
            if not statement:
                first_line = number
            statement += line
            if not line.rstrip().endswith(";"):
                continue
            match = re.fullmatch(COMPONENT, statement)
            if not match:
                raise CheckFailed(f"{path} line {first_line} can't be read: {statement.strip()[:80]}")
            components[re.sub(r"\\(.)", r"\1", match[1])] = match[2]
            statement = ""
    if declared is None:
        raise CheckFailed(f"{path} has no COMPONENTS section")
    if statement or len(components) != declared:
        raise CheckFailed(f"{path} declares {declared} components and {len(components)} were read")
    return components


def counted(master, classes):
    return classes.get(master) != "BLOCK" and not PHYSICAL_MASTER.match(master)


class Level:
    """Connectivity of one level for tracing the hold buffers."""

    def __init__(self, netlist, directions, classes, partition):
        self.netlist = netlist
        self.partition = partition
        self.classes = classes
        self.directions = directions
        self.sinks = defaultdict(list)
        self.outputs = defaultdict(list)
        self.drivers = {}
        self.port_bits = {}
        for name, (direction, vector) in netlist.ports.items():
            for bit in ([f"{name}[{index}]" for index in bits(*vector)] if vector else [name]):
                self.port_bits[bit] = (direction, name)
        for name, (master, pins) in netlist.cells.items():
            if master not in directions:
                raise CheckFailed(f"{netlist.path}: no LEF gives the pins of {master} (instance {name})")
            for pin, nets in pins:
                direction = directions[master].get(pin)
                if direction is None:
                    raise CheckFailed(f"{netlist.path}: {master} has no pin {pin} (instance {name})")
                for net in map(self.net, nets):
                    if net is None:
                        continue
                    if direction == "OUTPUT":
                        self.outputs[name].append(net)
                        self.drivers[net] = name
                    else:
                        self.sinks[net].append((name, pin))

    def net(self, name):
        for _ in range(100):
            if name not in self.netlist.aliases:
                break
            name = self.netlist.aliases[name]
        return name

    def output_ports(self):
        """{net: [port name]} of output ports, assignments followed."""
        ports = defaultdict(list)
        for bit, (direction, name) in self.port_bits.items():
            if direction == "output":
                ports[self.net(bit)].append(name)
        return ports

    def endpoints(self, start, output_ports):
        """(kind, group, pin) of each sink behind a cell, through buffers and inverters."""
        found = set()
        seen = {start}
        queue = [start]
        while queue:
            cell = queue.pop()
            for net in self.outputs[cell]:
                for port in output_ports.get(net, []):
                    found.add(("output port", port, ""))
                for name, pin in self.sinks[net]:
                    master = self.netlist.cells[name][0]
                    if self.classes.get(master) == "BLOCK":
                        found.add(("engine pin" if master == self.partition else "SRAM pin", name, pin))
                    elif REGISTER_MASTER.match(master):
                        found.add(("register", stem(name), pin))
                    elif GATE_MASTER.match(master):
                        found.add(("clock gate", stem(name), pin))
                    elif REPEATER_MASTER.match(master):
                        if name not in seen:
                            seen.add(name)
                            queue.append(name)
                    else:
                        found.add(("logic", "gate inputs", ""))
        return found


def stem(name):
    """Register name without its bit indices and synthesis suffix."""
    return re.sub(r"\[\d+\]", "", name.split("$")[0])


def hold_breakdown(level, hold_cells):
    """Counter of (kind, group, pin) over the hold buffers of a level.

    A buffer whose sinks are of one kind and pin but in several groups is counted once under
    the groups joined, and one whose sinks differ in kind or pin under "mixed".
    """
    output_ports = level.output_ports()
    groups = Counter()
    for cell in hold_cells:
        found = level.endpoints(cell, output_ports)
        shapes = {(kind, pin) for kind, _, pin in found}
        if not found:
            groups[("no sink", "", "")] += 1
        elif len(shapes) == 1:
            kind, pin = shapes.pop()
            groups[(kind, " + ".join(sorted(group for _, group, _ in found)), pin)] += 1
        else:
            names = sorted(f"{group or kind}/{pin}" if pin else group or kind for kind, group, pin in found)
            groups[("mixed", " + ".join(names[:3]) + (" ..." if len(names) > 3 else ""), "")] += 1
    return groups


def classify(name, master, synthesized, level):
    if spares.looks_like(name):
        return "spare" if spares.judge(name, master)[2] is None else None
    if TIE_MASTER.match(master):
        return "tie"
    if name in synthesized:
        return "synthesized"
    for key, pattern in NAME_PATTERNS:
        if re.fullmatch(pattern, name):
            if key == "clock" and name.endswith("_clock_buffer") and not drives_block(level, name):
                return None
            if key == "port_buffer" and not (driven_by_port(level, name) or drives_port(level, name)):
                return None
            return key
    return None


def drives_block(level, name):
    """An SRAM leaf buffer must drive a block pin and nothing else."""
    loads = [load for net in level.outputs[name] for load in level.sinks[net]]
    return bool(loads) and all(level.classes.get(level.netlist.cells[load][0]) == "BLOCK" for load, _ in loads)


def driven_by_port(level, name):
    """A port buffer must be driven from an input port, through repair or hold buffers at most."""
    seen = set()
    while name not in seen:
        seen.add(name)
        master, pins = level.netlist.cells[name]
        inputs = [level.net(net) for pin, nets in pins for net in nets
                  if net and level.directions[master].get(pin) != "OUTPUT"]
        if len(inputs) != 1:
            return False
        if level.port_bits.get(inputs[0], ("",))[0] == "input":
            return True
        name = level.drivers.get(inputs[0])
        if name is None or not REPEATER_MASTER.match(level.netlist.cells[name][0]):
            return False
    return False


def drives_port(level, name):
    """An output port buffer must drive an output port alone, through repair or hold buffers at most."""
    ports = level.output_ports()
    seen = set()
    while name not in seen:
        seen.add(name)
        nets = level.outputs[name]
        if len(nets) != 1:
            return False
        sinks = level.sinks[nets[0]]
        if nets[0] in ports:
            return not sinks
        if len(sinks) != 1 or not REPEATER_MASTER.match(level.netlist.cells[sinks[0][0]][0]):
            return False
        name = sinks[0][0]
    return False


def spare_state(level, name, cluster, role):
    """Tied, in use or broken, with the pins that differ from a tied spare."""
    master, pins = level.netlist.cells[name]
    tie = spares.tie_net(cluster)
    used = []
    broken = []
    connected = {pin: [level.net(net) for net in nets] for pin, nets in pins}
    for pin, direction in level.directions[master].items():
        if pin in ("VDD", "VSS"):
            continue
        nets = connected.get(pin, [])
        net = nets[0] if nets else None
        if direction == "OUTPUT":
            if role == spares.TIE_ROLE:
                if net != tie:
                    broken.append(f"{pin} drives {net or 'nothing'}, not {tie}")
                elif any(not sink.startswith(f"{cluster}_") for sink, _ in level.sinks[tie]):
                    used.append(f"{tie} reaches other cells")
            elif net is not None:
                used.append(f"{pin} drives {net}")
        elif role == spares.FLOP_ROLE and pin == "CLK":
            if net is None or net == tie:
                broken.append(f"CLK on {net or 'no net'}")
        elif net is None:
            broken.append(f"{pin} is not connected")
        elif net != tie:
            used.append(f"{pin} on {net}")
    if broken:
        return "broken", broken
    return ("in use" if used else "tied"), used


def spare_items(checker, title, level, members, required):
    """Clusters, cells and ties of the spare cells of a level against the naming rule."""
    names = members["spare"]
    clusters = defaultdict(set)
    for name in names:
        cluster, role, _ = spares.judge(name, level.netlist.cells[name][0])
        clusters[cluster].add(role)
    malformed = sorted(f"{name}: {spares.judge(name, master)[2]}" for name, (master, _) in level.netlist.cells.items()
                       if spares.looks_like(name) and spares.judge(name, master)[2])
    incomplete = sorted(f"{cluster} lacks {' '.join(sorted(set(spares.ROLES) - roles))}"
                        for cluster, roles in clusters.items() if roles != set(spares.ROLES))
    states = defaultdict(list)
    for name in sorted(names):
        cluster, role, _ = spares.judge(name, level.netlist.cells[name][0])
        state, pins = spare_state(level, name, cluster, role)
        states[state].append(f"{name} ({', '.join(pins)})" if pins else name)

    # Report the spares, zero included
    flops = sum(1 for name in names if name.endswith(f"_{spares.FLOP_ROLE}"))
    print(f"FIGURE {title}_spares {len(names)} cells in {len(clusters)} clusters, {flops} flops; "
          f"{len(states['tied'])} tied, {len(states['in use'])} in use, {len(states['broken'])} broken")
    for entry in states["in use"]:
        print(f"FIGURE {title}_spare_in_use {entry}")
    if names:
        detail = f"{len(names)} spare cells in {len(clusters)} clusters"
    elif required:
        detail = "no spare cell in this level (--spares optional reads a layout from before release 1.2)"
    else:
        detail = "no spare cell in this level, which --spares optional allows"
    checker.item(f"{title}_spares_present", bool(names) or not required, detail)
    problems = malformed + incomplete + [f"{entry} broken" for entry in states["broken"]]
    checker.item(f"{title}_spare_rule", not problems,
                 f"{len(names)} spare cells of {len(spares.ROLES)} roles a cluster, {len(malformed)} spare-like "
                 f"instances off the rule, {len(incomplete)} clusters incomplete, {len(states['broken'])} spares "
                 "with a pin neither tied nor in use"
                 + (f": {'; '.join(problems[:5])}" + (" ..." if len(problems) > 5 else "") if problems else ""))


def count_level(checker, title, netlist_path, synth_path, def_path, directions, classes, module, partition,
                spares_required):
    progress(f"reading the routed netlist of {title} from {netlist_path}")
    netlist = read_netlist(netlist_path, module)
    progress(f"{title}: {len(netlist.cells)} instances, {len(netlist.ports)} ports")
    progress(f"reading the synthesized netlist of {title} from {synth_path}")
    synthesized = read_netlist(synth_path, module).cells
    progress(f"{title}: {len(synthesized)} synthesized instances")
    level = Level(netlist, directions, classes, partition)

    # Sort the placed cells into classes
    counts = Counter()
    members = defaultdict(list)
    blocks = Counter()
    unknown = []
    for name, (master, _) in netlist.cells.items():
        if not counted(master, classes):
            blocks[master] += 1
            continue
        key = classify(name, master, synthesized, level)
        if key is None:
            unknown.append(f"{name} ({master}{', off the spare rule' if spares.looks_like(name) else ''})")
            continue
        counts[key] += 1
        members[key].append(name)
    total = sum(counts.values())
    checker.item(f"{title}_classes", not unknown,
                 f"{total + len(unknown)} placed cells, {len(unknown)} of them in no class"
                 + (f": {', '.join(unknown[:5])}" + (" ..." if len(unknown) > 5 else "") if unknown else ""))
    synthesized_cells = [name for name, (master, _) in synthesized.items() if counted(master, classes)]
    kept = sum(1 for name in synthesized_cells if name in netlist.cells)
    progress(f"{title}: {kept} of {len(synthesized_cells)} synthesized cells are placed, "
             f"{len(synthesized_cells) - kept} were taken out by repair")

    # Hold the netlist to the layout's own count
    if def_path:
        progress(f"reading the components of {title} from {def_path}")
        components = read_def_components(def_path)
        placed = {name for name, master in components.items() if counted(master, classes)}
        listed = {name for name, (master, _) in netlist.cells.items() if counted(master, classes)}
        left_out = Counter(master for name, master in components.items() if not counted(master, classes))
        missing = sorted(placed - listed)
        extra = sorted(listed - placed)
        checker.item(f"{title}_layout", not missing and not extra,
                     f"{len(placed)} cells counted in {def_path}, {len(listed)} in the netlist"
                     + (f"; only in the layout: {', '.join(missing[:3])}" if missing else "")
                     + (f"; only in the netlist: {', '.join(extra[:3])}" if extra else "")
                     + f" (left out: {sum(left_out.values())} fill, decap, tap and block instances)")

    # Hold the spare cells to their naming rule
    spare_items(checker, title, level, members, spares_required)

    # Trace each hold buffer to what it protects
    progress(f"{title}: tracing {counts['hold']} hold buffers to their sinks")
    groups = hold_breakdown(level, members["hold"])
    return {"counts": counts, "total": total, "blocks": blocks, "groups": groups}


def kind_summary(groups):
    summary = Counter()
    for (kind, group, pin), count in groups.items():
        summary[f"register {pin}" if kind == "register" else kind] += count
    return summary


def print_breakdown(title, groups, limit):
    total = sum(groups.values())
    print(f"\nHold buffers of {title}, {total:,} traced forward through buffers and inverters")
    print(f"  {'sink':<22} {'buffers':>8}")
    for kind, count in sorted(kind_summary(groups).items(), key=lambda item: -item[1]):
        print(f"  {kind:<22} {count:>8,}")

    # Join the D and SI sinks of a register group
    rows = defaultdict(Counter)
    for (kind, group, pin), count in groups.items():
        if kind == "register" and pin in ("D", "SI"):
            rows[(kind, group)][pin] += count
        else:
            rows[(kind, f"{group}/{pin}" if group and pin else group)]["other"] += count
    ranked = sorted(rows.items(), key=lambda item: (-sum(item[1].values()), item[0]))
    print(f"  {'sink':<12} {'group':<60} {'buffers':>8} {'at D':>6} {'at SI':>6}")
    for (kind, group), pins in ranked[:limit]:
        split = f" {pins['D']:>6,} {pins['SI']:>6,}" if kind == "register" else ""
        print(f"  {kind:<12} {group[:60]:<60} {sum(pins.values()):>8,}{split}")
    if len(ranked) > limit:
        rest = sum(sum(pins.values()) for _, pins in ranked[limit:])
        print(f"  {len(ranked) - limit} smaller groups with {rest:,} buffers are listed in the table file")


def main():
    parser = argparse.ArgumentParser(description=__doc__)
    parser.add_argument("--engine-netlist", required=True, help="routed netlist of the engine")
    parser.add_argument("--top-netlist", required=True, help="routed netlist of the top")
    parser.add_argument("--engine-synth", required=True, help="synthesized netlist of the engine")
    parser.add_argument("--top-synth", required=True, help="synthesized netlist of the top")
    parser.add_argument("--engine-def", help="routed DEF of the engine, to hold the netlist to the layout")
    parser.add_argument("--top-def", help="routed DEF of the top, to hold the netlist to the layout")
    parser.add_argument("--lef", action="append", default=[], help="cell and SRAM LEF")
    parser.add_argument("--engine-lef", required=True, help="abstract of the engine for the top")
    parser.add_argument("--engine", default="bvh_engine")
    parser.add_argument("--top", default="bvh_builder")
    parser.add_argument("--groups", type=int, default=12, help="hold buffer groups printed per level")
    parser.add_argument("--spares", choices=("required", "optional"), default="required",
                        help="whether a level without spare cells fails, optional for layouts before release 1.2")
    parser.add_argument("--out", required=True)
    parser.add_argument("--pending", default="signoff/pending")
    args = parser.parse_args()
    out = Path(args.out)
    out.mkdir(parents=True, exist_ok=True)
    checker = Checker("cell_count", args.pending)

    # Pin directions and block masters
    lefs = [*args.lef, args.engine_lef]
    progress(f"reading {len(lefs)} LEF files")
    directions = read_lef_pins(lefs)
    classes = {master: size[2] for master, size in defread.read_lef_sizes(lefs).items()}

    # Count each level
    required = args.spares == "required"
    engine = count_level(checker, args.engine, args.engine_netlist, args.engine_synth, args.engine_def, directions,
                         classes, args.engine, args.engine, required)
    top = count_level(checker, args.top, args.top_netlist, args.top_synth, args.top_def, directions, classes,
                      args.top, args.engine, required)
    copies = top["blocks"].get(args.engine, 0)
    if not copies:
        raise CheckFailed(f"{args.top_netlist} holds no instance of {args.engine}")
    progress(f"{args.top} holds {copies} instances of {args.engine}")

    # Table of classes
    rows = []
    for key, label in CLASSES:
        engine_count = engine["counts"][key]
        top_count = top["counts"][key]
        rows.append((key, label, engine_count, top_count, top_count + copies * engine_count))
    all_levels = top["total"] + copies * engine["total"]
    rows.append(("total", "placed cells", engine["total"], top["total"], all_levels))
    engine_plain = engine["total"] - engine["counts"]["spare"]
    top_plain = top["total"] - top["counts"]["spare"]
    without_spares = top_plain + copies * engine_plain
    rows.append(("total_without_spares", "placed cells without spares", engine_plain, top_plain, without_spares))
    print(f"\n{'class':<62} {'each engine':>12} {'top own':>10} {'all levels':>11}")
    for key, label, engine_count, top_count, total in rows:
        print(f"{label:<62} {engine_count:>12,} {top_count:>10,} {total:>11,}")
    print(f"(all levels: the top's own cells and {copies} engines; fill, decap, taps and blocks are not counted; "
          f"macros {sum(count for master, count in engine['blocks'].items() if master != args.engine)} per engine, "
          f"{sum(count for master, count in top['blocks'].items() if master != args.engine)} in the top)")
    print(f"FIGURE cells_all_levels {all_levels} placed, {all_levels / REQUIRED_CELLS:.0%} of the requirements' "
          f"about {REQUIRED_CELLS:,} as placed")
    spare_total = all_levels - without_spares
    print(f"FIGURE cells_all_levels_spares {spare_total} spare cells ({engine['counts']['spare']} in each engine, "
          f"{top['counts']['spare']} in the top)")
    margin = without_spares - PLACED_AIM
    print(f"FIGURE cells_all_levels_without_spares {without_spares} placed, "
          + (f"{margin:,} over" if margin > 0 else f"{-margin:,} within")
          + f" release 1.1's aim of at most {PLACED_AIM:,}, which is judged without spares")

    # Hold buffers by what they protect
    for title, level in ((args.engine, engine), (args.top, top)):
        print_breakdown(title, level["groups"], args.groups)
        traced = sum(count for (kind, _, _), count in level["groups"].items() if kind != "no sink")
        checker.item(f"{title}_hold_traced", traced == level["counts"]["hold"],
                     f"{traced} of {level['counts']['hold']} hold buffers traced to a sink")

    # Tables for the figures check
    note = f"# generated by scripts/cell_count.py from {args.engine_netlist} and {args.top_netlist}"
    table = out / "cell_count.csv"
    with open(table, "w", newline="") as handle:
        handle.write(note + "\n")
        writer = csv.writer(handle)
        writer.writerow(["class", args.engine, f"{args.top}_own", "all_levels"])
        for key, label, engine_count, top_count, total in rows:
            writer.writerow([key, engine_count, top_count, total])
        writer.writerow(["engine_copies", "", "", copies])
        writer.writerow(["required_all_levels", "", "", REQUIRED_CELLS])
        writer.writerow(["aim_all_levels_without_spares", "", "", PLACED_AIM])
    holds = out / "hold_buffers.csv"
    with open(holds, "w", newline="") as handle:
        handle.write(note + "\n")
        writer = csv.writer(handle)
        writer.writerow(["level", "sink", "group", "pin", "buffers"])
        for title, level in ((args.engine, engine), (args.top, top)):
            for (kind, group, pin), count in sorted(level["groups"].items(), key=lambda item: (-item[1], item[0])):
                writer.writerow([title, kind, group, pin, count])
    progress(f"wrote {table} and {holds}")
    return checker.verdict("CELL COUNT")


if __name__ == "__main__":
    main_wrapper(main)
