"""Netlist copy without some output ports"""

import argparse
import re
import sys
from pathlib import Path


def main():
    parser = argparse.ArgumentParser(description=__doc__)
    parser.add_argument("--top", required=True)
    parser.add_argument("--port", action="append", dest="ports", required=True)
    parser.add_argument("netlist")
    parser.add_argument("output")
    args = parser.parse_args()

    text = Path(args.netlist).read_text()
    module = re.search(rf"module\s+{re.escape(args.top)}\s*\((.*?)\);", text, re.S)
    if not module:
        sys.exit(f"drop_ports: module {args.top} not found in {args.netlist}")

    # Take the ports off the module header
    names = [name.strip() for name in module.group(1).split(",")]
    kept = [name for name in names if name not in args.ports]
    if len(names) - len(kept) != len(args.ports):
        sys.exit(f"drop_ports: not every one of {args.ports} is a port of {args.top}")
    header = f"module {args.top} ({', '.join(kept)});"
    text = text[:module.start()] + header + text[module.end():]

    # Keep their drivers on plain wires
    for port in args.ports:
        text, count = re.subn(rf"^(\s*)output(\s+(?:\[[^\]]*\]\s*)?{re.escape(port)}\s*;)", r"\1wire\2",
                              text, count=1, flags=re.M)
        if not count:
            sys.exit(f"drop_ports: no output declaration of {port}")
    Path(args.output).write_text(text)
    print(f"drop_ports: {', '.join(args.ports)} taken off {args.top}")


if __name__ == "__main__":
    main()
