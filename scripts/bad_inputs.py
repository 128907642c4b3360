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

    args = parser.parse_args()
    args.run(args)


if __name__ == "__main__":
    main()
