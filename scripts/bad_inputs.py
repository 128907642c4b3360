#!/usr/bin/env python3
"""Bad inputs for the own checks"""

import argparse
import re
import sys
from pathlib import Path


def swap_flops(args):
    # Swap two neighbouring flops in the middle of one chain of a chain file
    lines = Path(args.chains).read_text().splitlines()
    headers = [index for index, line in enumerate(lines) if line.startswith("chain ")]
    if args.chain >= len(headers):
        sys.exit(f"{args.chains} has no chain {args.chain}")
    start = headers[args.chain]
    count = int(lines[start].split()[4])
    first = start + 1 + count // 2
    lines[first], lines[first + 1] = lines[first + 1], lines[first]
    Path(args.out).write_text("\n".join(lines) + "\n")
    print(f"wrote {args.out}: flops {count // 2 + 1} and {count // 2 + 2} of chain {args.chain} swapped, "
          f"so {lines[first].strip()} now stands before {lines[first + 1].strip()}")


def cut_link(args):
    # Tie the scan input of one flop in the middle of a chain low, in a copy of the netlist
    lines = Path(args.chains).read_text().splitlines()
    headers = [index for index, line in enumerate(lines) if line.startswith("chain ")]
    if args.chain >= len(headers):
        sys.exit(f"{args.chains} has no chain {args.chain}")
    start = headers[args.chain]
    count = int(lines[start].split()[4])
    flop = lines[start + 1 + count // 2].strip().replace("\\", "")
    text = Path(args.netlist).read_text()
    name = re.escape(flop if re.fullmatch(r"[A-Za-z_][\w$]*", flop) else f"\\{flop} ")
    instance = re.search(rf"^\s*\w+\s+{name}\s*\((.*?)\);", text, re.M | re.S)
    if not instance:
        sys.exit(f"{args.netlist} has no instance {flop}")
    body, count_cut = re.subn(r"\.SI\(([^()]*)\)", ".SI(1'b0)", instance[0], count=1)
    if count_cut != 1:
        sys.exit(f"instance {flop} has no SI connection")
    Path(args.out).write_text(text[:instance.start()] + body + text[instance.end():])
    print(f"wrote {args.out}: scan input of {flop}, flop {count // 2 + 1} of chain {args.chain}, tied low")


def stop_clock(args):
    # Tie the clock pin of one scan flop low, in a copy of the netlist
    text = Path(args.netlist).read_text()
    pattern = rf"^\s*{re.escape(args.cell)}\s+(\\\S+|[A-Za-z_][\w$]*)\s*\((.*?)\);"
    flops = list(re.finditer(pattern, text, re.M | re.S))
    if not flops:
        sys.exit(f"{args.netlist} has no {args.cell} instance")
    names = [match[1].lstrip("\\") for match in flops]
    flop = args.flop or names[len(names) // 2]
    if flop not in names:
        sys.exit(f"{args.netlist} has no {args.cell} instance {flop}")
    instance = flops[names.index(flop)]
    body, count = re.subn(r"\.CLK\(([^()]*)\)", ".CLK(1'b0)", instance[0], count=1)
    if count != 1:
        sys.exit(f"instance {flop} has no CLK connection")
    Path(args.out).write_text(text[:instance.start()] + body + text[instance.end():])
    print(f"wrote {args.out}: clock pin of {flop}, one of {len(flops)} scan flops, tied low")


def drop_reset(args):
    # Copy one RTL file and take one register out of its reset branch
    source = Path(args.rtl)
    text = source.read_text()
    pattern = re.compile(rf"^\s*{re.escape(args.register)}\s*<=\s*(\d*'[bdh][0-9a-fA-F_]+|'[01]|\d+)\s*;\n", re.M)
    match = pattern.search(text)
    if not match:
        sys.exit(f"{source} has no reset assignment to {args.register}")
    out = Path(args.out)
    out.mkdir(parents=True, exist_ok=True)
    (out / source.name).write_text(text[:match.start()] + text[match.end():])
    print(f"wrote {out / source.name}: {args.register} is no longer reset ({match[0].strip()} removed)")


def bad_channels(args):
    # Write a channel report whose last row is in no known form
    out = Path(args.out)
    out.parent.mkdir(parents=True, exist_ok=True)
    out.write_text("horizontal channel, west half: worst cut at x = 142 um, 463 nets\n"
                   "layer      nets   tracks    usage\n"
                   "M2          196      277      71%\n"
                   "M4          168      245      69%\n"
                   "M6           99 of 153 tracks\n")
    print(f"wrote {out}: a channel report with one row in an unknown form")


def late_link(args):
    # Move one link capture group of a clock group report to 20 ps after the top's latest register
    lines = Path(args.report).read_text().splitlines()
    latest = None
    for line in lines[1:]:
        fields = line.split()
        if fields[:2] == ["top,", "all"] and fields[2] == "slow":
            latest = float(fields[-1])
    if latest is None:
        sys.exit(f"{args.report} has no row of all the top's registers at the slow corner")
    for index, line in enumerate(lines[1:], 1):
        fields = line.split()
        if fields[0] == "link" and fields[2] == "slow":
            fields[-1] = f"{latest + 20.0:.1f}"
            lines[index] = " ".join(fields)
            Path(args.out).write_text("\n".join(lines) + "\n")
            print(f"wrote {args.out}: link capture registers of {fields[1]} clocked up to {latest + 20.0:.1f} ps "
                  f"at SS, 20 ps after the top's latest register")
            return
    sys.exit(f"{args.report} has no link group")


def trailing_link(args):
    # Move one link capture group of a clock group report to 5 ps after its engine's mean at FF
    lines = Path(args.report).read_text().splitlines()
    means = {}
    for line in lines[1:]:
        fields = line.split()
        if fields[0] == "engine" and fields[2] == "fast":
            means[fields[1]] = float(fields[-3])
    for index, line in enumerate(lines[1:], 1):
        fields = line.split()
        if fields[0] == "link" and fields[2] == "fast" and fields[1] in means:
            mean = means[fields[1]] + 5.0
            fields[-3] = f"{mean:.1f}"
            lines[index] = " ".join(fields)
            Path(args.out).write_text("\n".join(lines) + "\n")
            print(f"wrote {args.out}: link capture registers of {fields[1]} clocked at {mean:.1f} ps at FF, "
                  f"5 ps after their engine's registers")
            return
    sys.exit(f"{args.report} has no link group with an engine group at the fast corner")


def early_engine_link(args):
    # Move the engine's link register group to 10 ps ahead of every other group at SS
    lines = Path(args.report).read_text().splitlines()
    earliest = min((float(line.split()[-3]) for line in lines[1:]
                    if line.split()[1] == "slow" and line.split()[0] not in ("engine", "link")), default=None)
    if earliest is None:
        sys.exit(f"{args.report} has no group at the slow corner")
    for index, line in enumerate(lines[1:], 1):
        fields = line.split()
        if fields[:2] == ["link", "slow"]:
            fields[-3] = f"{earliest - 10.0:.1f}"
            lines[index] = " ".join(fields)
            Path(args.out).write_text("\n".join(lines) + "\n")
            print(f"wrote {args.out}: the engine's link registers clocked at {earliest - 10.0:.1f} ps at SS, "
                  f"10 ps ahead of its earliest group")
            return
    sys.exit(f"{args.report} has no link group at the slow corner")


def early_sink(args):
    # Move the earliest sink of one link capture group of a clock group report to a given lead
    # ahead of the mean of the top's own groups at SS, as the figures check counts that mean
    lines = Path(args.report).read_text().splitlines()
    others = ("link ", "engines ", "engine ", "earliest ", "top, all", "task", "srams ", "credit ")
    own = []
    for line in lines[1:]:
        fields = line.split()
        name = " ".join(fields[:-5])
        if fields[-5] == "slow" and not name.startswith(others):
            own.append((int(fields[-4]), float(fields[-3])))
    if not own:
        sys.exit(f"{args.report} has no group of the top's own registers at the slow corner")
    mean = sum(count * value for count, value in own) / sum(count for count, _ in own)
    for index, line in enumerate(lines[1:], 1):
        fields = line.split()
        if fields[0] == "link" and fields[-5] == "slow" and (args.engine is None or fields[1] == args.engine):
            earliest = mean - args.ahead
            fields[-2] = f"{earliest:.1f}"
            lines[index] = " ".join(fields)
            Path(args.out).write_text("\n".join(lines) + "\n")
            print(f"wrote {args.out}: the earliest link capture register of {fields[1]} clocked at {earliest:.1f} ps "
                  f"at SS, {args.ahead:.1f} ps ahead of the top's mean of {mean:.1f} ps")
            return
    sys.exit(f"{args.report} has no link group{f' of {args.engine}' if args.engine else ''} at the slow corner")


def off_schedule(args):
    # Move one clock group of a top clock group report at SS so that its lead over the mean of
    # the strip and channel groups stands a given distance beyond its tolerance in the schedule
    import tomllib
    with open(args.schedule, "rb") as handle:
        schedule = {group["name"]: group for group in tomllib.load(handle)["group"]}
    if args.group not in schedule:
        sys.exit(f"{args.schedule} has no group {args.group}")
    target = schedule[args.group]
    lines = Path(args.report).read_text().splitlines()
    own = []
    for line in lines[1:]:
        fields = line.split()
        if fields[-5] == "slow" and " ".join(fields[:-5]) in ("west", "east", "channel west", "channel east"):
            own.append((int(fields[-4]), float(fields[-3])))
    if not own:
        sys.exit(f"{args.report} has no strip or channel group at the slow corner")
    mean = sum(count * value for count, value in own) / sum(count for count, _ in own)
    for index, line in enumerate(lines[1:], 1):
        fields = line.split()
        if " ".join(fields[:-5]) == args.group and fields[-5] == "slow":
            lead = target["slow"] + target["tolerance_ps"] + args.outside
            shift = mean - lead - float(fields[-3])
            fields[-3:] = [f"{float(value) + shift:.1f}" for value in fields[-3:]]
            lines[index] = " ".join(fields)
            Path(args.out).write_text("\n".join(lines) + "\n")
            print(f"wrote {args.out}: group {args.group} moved by {shift:+.1f} ps to lead the top's mean of "
                  f"{mean:.1f} ps by {lead:.1f} ps at SS, {args.outside:.1f} ps beyond its tolerance")
            return
    sys.exit(f"{args.report} has no group {args.group} at the slow corner")


def move_pin(args):
    # Move one pin of a placed DEF along x, in a copy
    text = Path(args.def_file).read_text()
    units = re.search(r"UNITS\s+DISTANCE\s+MICRONS\s+(\d+)", text)
    if not units:
        sys.exit(f"{args.def_file} has no UNITS")
    name = re.escape(args.pin)
    pattern = re.compile(rf"^\s*-\s+{name}\s+\+\s+NET\b[^;]*?\+\s+(?:PLACED|FIXED)\s+\(\s*(-?\d+)\s", re.M | re.S)
    found = pattern.search(text)
    if not found:
        sys.exit(f"{args.def_file} has no placed pin {args.pin}")
    x = int(found[1]) + round(args.dx * int(units[1]))
    Path(args.out).write_text(text[:found.start(1)] + str(x) + text[found.end(1):])
    print(f"wrote {args.out}: pin {args.pin} moved by {args.dx} um along x, from x = {int(found[1]) / int(units[1]):.3f} um")


def unclocked_reference(args):
    # Append scan output delays that name a scan flop's data pin as their reference, in a copy of the constraints
    text = Path(args.netlist).read_text()
    flops = re.findall(rf"^\s*{re.escape(args.cell)}\s+(\\\S+|[A-Za-z_][\w$]*)\s*\(", text, re.M)
    if not flops:
        sys.exit(f"{args.netlist} has no {args.cell} instance")
    flop = flops[len(flops) // 2].lstrip("\\")
    pin = f"{flop}/D"
    lines = Path(args.sdc).read_text().rstrip("\n").splitlines()
    lines += ["", "# Time the scan outputs against a data pin",
              f"set_output_delay -clock clk -reference_pin [get_pins {{{pin}}}] -min -50 [get_ports {{scan_out[*]}}]"]
    Path(args.out).write_text("\n".join(lines) + "\n")
    print(f"wrote {args.out}: the scan outputs' hold delay counts from {pin}, which no clock reaches")


def rename_cell(args):
    # Rename the first instance whose name fits a pattern, in a copy of the netlist
    text = Path(args.netlist).read_text()
    pattern = re.compile(rf"^(\s*[A-Za-z_]\w*\s+)({args.pattern})(\s*\()", re.M)
    found = pattern.search(text)
    if not found:
        sys.exit(f"{args.netlist} has no instance named like {args.pattern}")
    Path(args.out).parent.mkdir(parents=True, exist_ok=True)
    Path(args.out).write_text(text[:found.start(2)] + args.name + text[found.end(2):])
    print(f"wrote {args.out}: instance {found[2]} renamed to {args.name}")


def wrong_spare(args):
    # Give one spare NAND2 the NOR2 cell, which has the same pins, in a copy of the netlist. A
    # netlist without spares gets a hold buffer renamed to a spare NAND2 instead.
    text = Path(args.netlist).read_text()
    found = re.search(r"^(\s*)NAND2x1_ASAP7_75t_L(\s+spare_\d\d_\d\d_nand2\s*\()", text, re.M)
    if found:
        changed = text[:found.start()] + f"{found[1]}NOR2x1_ASAP7_75t_L{found[2]}" + text[found.end():]
        what = f"{found[2].strip(' (')} is a NOR2x1_ASAP7_75t_L"
    else:
        found = re.search(r"^(\s*[A-Za-z_]\w*\s+)(hold\d+)(\s*\()", text, re.M)
        if not found:
            sys.exit(f"{args.netlist} has neither a spare NAND2 nor a hold buffer")
        changed = text[:found.start(2)] + "spare_00_00_nand2" + text[found.end(2):]
        what = f"hold buffer {found[2]} is named spare_00_00_nand2"
    Path(args.out).parent.mkdir(parents=True, exist_ok=True)
    Path(args.out).write_text(changed)
    print(f"wrote {args.out}: {what}")


def gated_spare(args):
    # Move the clock pin of one spare flop onto the output net of a clock gate, in a copy of a DEF
    text = Path(args.def_file).read_text()
    nets = re.search(r"^NETS\s+\d+\s*;\s*$", text, re.M)
    if not nets:
        sys.exit(f"{args.def_file} has no NETS section")
    pin = re.compile(r"\(\s*(spare_\d\d_\d\d_dff)\s+CLK\s*\)\s*")
    found = pin.search(text, nets.end())
    if not found:
        sys.exit(f"{args.def_file} has no spare flop on a net")
    flop = found[1]
    text = text[:found.start()] + text[found.end():]
    gates = set(re.findall(r"^\s*-\s+(\S+)\s+ICG\w+", text[:nets.start()], re.M))
    for net in re.finditer(r"^(\s*-\s+\S+\s+)((?:\(\s*\S+\s+\S+\s*\)\s*)+)", text[nets.end():], re.M):
        if any(f"( {gate} GCLK )" in net[2] for gate in gates):
            at = nets.end() + net.end(1)
            text = text[:at] + f"( {flop} CLK ) " + text[at:]
            Path(args.out).parent.mkdir(parents=True, exist_ok=True)
            Path(args.out).write_text(text)
            print(f"wrote {args.out}: the clock pin of {flop} moved onto the gated net {net[1].strip(' -')}")
            return
    sys.exit(f"{args.def_file} has no net driven by a clock gate")


def drop_sram_power(args):
    # Copy a sign-off run's report and power table with one SRAM's row left out
    run = Path(args.signoff_run)
    out = Path(args.out)
    (out / "power").mkdir(parents=True, exist_ok=True)
    (out / "report.json").write_text((run / "report.json").read_text())
    lines = (run / "power" / "instances.tsv").read_text().splitlines()
    rows = [index for index, line in enumerate(lines) if f"\t{args.cell}\t" in line]
    if not rows:
        sys.exit(f"{run / 'power' / 'instances.tsv'} has no {args.cell}")
    dropped = lines.pop(rows[0])
    (out / "power" / "instances.tsv").write_text("\n".join(lines) + "\n")
    print(f"wrote {out}: the power row of {dropped.split()[0]} left out")


def keepout_point(text):
    # A point in the middle of the monitor keep-out, in DEF units: a third of the die width
    # from the west edge and 12.5 um below the north edge
    units = int(re.search(r"UNITS\s+DISTANCE\s+MICRONS\s+(\d+)", text)[1])
    die = [int(value) for value in re.search(r"DIEAREA\s+\(\s*(-?\d+)\s+(-?\d+)\s*\)\s+\(\s*(-?\d+)\s+(-?\d+)\s*\)",
                                             text).groups()]
    return units, die[0] + (die[2] - die[0]) // 3, die[3] - round(12.5 * units)


def keepout_cell(args):
    # Move one placed logic cell into the middle of the keep-out, in a copy of a DEF
    text = Path(args.def_file).read_text()
    _, x, y = keepout_point(text)
    found = re.search(r"^(\s*-\s+(\S+)\s+(?:BUF|INV)\w+\s+\+\s+PLACED\s+)\(\s*-?\d+\s+-?\d+\s*\)", text, re.M)
    if not found:
        sys.exit(f"{args.def_file} has no placed buffer or inverter")
    text = text[:found.start()] + f"{found[1]}( {x} {y} )" + text[found.end():]
    Path(args.out).parent.mkdir(parents=True, exist_ok=True)
    Path(args.out).write_text(text)
    print(f"wrote {args.out}: cell {found[2]} placed at ( {x} {y} ), inside the keep-out")


def keepout_wire(args):
    # Add a 10 um M3 wire through the middle of the keep-out to the first routed signal net, in a
    # copy of a DEF
    text = Path(args.def_file).read_text()
    units, x, y = keepout_point(text)
    nets = re.search(r"^NETS\s+\d+\s*;\s*$", text, re.M)
    if not nets:
        sys.exit(f"{args.def_file} has no NETS section")
    found = re.compile(r"^\s*-\s+(\S+)[^;]*?\n(\s*\+\s+ROUTED[^\n]*\n)", re.M | re.S).search(text, nets.end())
    if not found:
        sys.exit(f"{args.def_file} has no routed net")
    half = 5 * units
    line = f"      NEW M3 ( {x} {y - half} ) ( * {y + half} )\n"
    text = text[:found.end(2)] + line + text[found.end(2):]
    Path(args.out).parent.mkdir(parents=True, exist_ok=True)
    Path(args.out).write_text(text)
    print(f"wrote {args.out}: net {found[1]} has an M3 wire from ( {x} {y - half} ) to ( {x} {y + half} )")


def keepout_shape(args):
    # Draw one box on a metal layer in the middle of the keep-out, in a copy of a GDS
    import klayout.db as kdb

    sys.path.insert(0, str(Path(__file__).resolve().parent))
    import keepout

    layer, datatype = keepout.read_layer_map(args.layer_map)[args.layer]
    layout = kdb.Layout()
    layout.read(args.gds)
    top = layout.top_cell()
    box = top.dbbox()
    x = box.left + box.width() / 3
    y = box.top - 12.5
    top.shapes(layout.layer(layer, datatype)).insert(kdb.DBox(x - 0.009, y - 5, x + 0.009, y + 5))
    Path(args.out).parent.mkdir(parents=True, exist_ok=True)
    layout.write(args.out)
    print(f"wrote {args.out}: a {args.layer} box of 0.018 x 10 um at ( {x:.3f} {y:.3f} ) in {top.name}")


def main():
    parser = argparse.ArgumentParser(description=__doc__)
    commands = parser.add_subparsers(dest="command", required=True)

    swap = commands.add_parser("swap-flops", help="chain file with two flops swapped")
    swap.add_argument("--chains", required=True)
    swap.add_argument("--chain", type=int, default=0)
    swap.add_argument("--out", required=True)
    swap.set_defaults(run=swap_flops)

    cut = commands.add_parser("cut-link", help="netlist with one chain link tied low")
    cut.add_argument("--netlist", required=True)
    cut.add_argument("--chains", required=True)
    cut.add_argument("--chain", type=int, default=1)
    cut.add_argument("--out", required=True)
    cut.set_defaults(run=cut_link)

    stop = commands.add_parser("stop-clock", help="netlist with the clock pin of one scan flop tied low")
    stop.add_argument("--netlist", required=True)
    stop.add_argument("--cell", default="SDFHx1_ASAP7_75t_L", help="scan flop cell")
    stop.add_argument("--flop", help="instance to stop; the middle scan flop of the netlist by default")
    stop.add_argument("--out", required=True)
    stop.set_defaults(run=stop_clock)

    reset = commands.add_parser("drop-reset", help="RTL file with one register left out of its reset")
    reset.add_argument("--rtl", required=True)
    reset.add_argument("--register", required=True)
    reset.add_argument("--out", required=True, help="folder of the changed copy")
    reset.set_defaults(run=drop_reset)

    channels = commands.add_parser("bad-channels", help="channel report with an unreadable row")
    channels.add_argument("--out", required=True)
    channels.set_defaults(run=bad_channels)

    link = commands.add_parser("late-link", help="clock group report with a late link capture group")
    link.add_argument("--report", required=True)
    link.add_argument("--out", required=True)
    link.set_defaults(run=late_link)

    trailing = commands.add_parser("trailing-link", help="top clock group report with a link group behind its engine")
    trailing.add_argument("--report", required=True)
    trailing.add_argument("--out", required=True)
    trailing.set_defaults(run=trailing_link)

    early = commands.add_parser("early-engine-link", help="engine clock group report with early link registers")
    early.add_argument("--report", required=True)
    early.add_argument("--out", required=True)
    early.set_defaults(run=early_engine_link)

    sink = commands.add_parser("early-sink", help="top clock group report with one link group's earliest sink early")
    sink.add_argument("--report", required=True)
    sink.add_argument("--engine", help="engine whose link group moves; the first in the report by default")
    sink.add_argument("--ahead", type=float, default=46.0, help="lead over the top's mean at SS, in ps")
    sink.add_argument("--out", required=True)
    sink.set_defaults(run=early_sink)

    off = commands.add_parser("off-schedule", help="top clock group report with one group outside its schedule")
    off.add_argument("--report", required=True)
    off.add_argument("--schedule", required=True)
    off.add_argument("--group", required=True)
    off.add_argument("--outside", type=float, default=6.0, help="distance beyond the tolerance, in ps")
    off.add_argument("--out", required=True)
    off.set_defaults(run=off_schedule)

    pin = commands.add_parser("move-pin", help="placed DEF with one pin moved")
    pin.add_argument("--def", dest="def_file", required=True)
    pin.add_argument("--pin", default="load_data[0]")
    pin.add_argument("--dx", type=float, default=0.96, help="distance in um")
    pin.add_argument("--out", required=True)
    pin.set_defaults(run=move_pin)

    reference = commands.add_parser("unclocked-reference", help="constraints with an output delay against a data pin")
    reference.add_argument("--sdc", required=True)
    reference.add_argument("--netlist", required=True)
    reference.add_argument("--cell", default="SDFHx1_ASAP7_75t_L", help="scan flop cell")
    reference.add_argument("--out", required=True)
    reference.set_defaults(run=unclocked_reference)

    rename = commands.add_parser("rename-cell", help="netlist with one instance renamed")
    rename.add_argument("--netlist", required=True)
    rename.add_argument("--pattern", default=r"hold\d+", help="regular expression of the instance to rename")
    rename.add_argument("--name", default="stray_buffer")
    rename.add_argument("--out", required=True)
    rename.set_defaults(run=rename_cell)

    wrong = commands.add_parser("wrong-spare", help="netlist with one spare cell of the wrong cell")
    wrong.add_argument("--netlist", required=True)
    wrong.add_argument("--out", required=True)
    wrong.set_defaults(run=wrong_spare)

    gated = commands.add_parser("gated-spare", help="routed DEF with one spare flop on a gated clock net")
    gated.add_argument("--def", dest="def_file", required=True)
    gated.add_argument("--out", required=True)
    gated.set_defaults(run=gated_spare)

    power = commands.add_parser("drop-sram-power", help="sign-off power table with one SRAM's row left out")
    power.add_argument("--signoff-run", required=True)
    power.add_argument("--cell", default="fakeram_256x128")
    power.add_argument("--out", required=True)
    power.set_defaults(run=drop_sram_power)

    cell = commands.add_parser("keepout-cell", help="DEF with one cell moved into the monitor keep-out")
    cell.add_argument("--def", dest="def_file", required=True)
    cell.add_argument("--out", required=True)
    cell.set_defaults(run=keepout_cell)

    wire = commands.add_parser("keepout-wire", help="routed DEF with one wire through the monitor keep-out")
    wire.add_argument("--def", dest="def_file", required=True)
    wire.add_argument("--out", required=True)
    wire.set_defaults(run=keepout_wire)

    shape = commands.add_parser("keepout-shape", help="GDS with one metal box in the monitor keep-out")
    shape.add_argument("--gds", required=True)
    shape.add_argument("--layer-map", required=True)
    shape.add_argument("--layer", default="M3")
    shape.add_argument("--out", required=True)
    shape.set_defaults(run=keepout_shape)

    args = parser.parse_args()
    args.run(args)


if __name__ == "__main__":
    main()
