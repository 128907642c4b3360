#!/usr/bin/env python3
"""Spare cell listing of a level"""

import argparse
import re
import sys
from collections import Counter
from pathlib import Path

sys.path.insert(0, str(Path(__file__).resolve().parent))
import spares  # noqa: E402
from checklib import CheckFailed, main_wrapper, need_file, progress  # noqa: E402

COMPONENT = re.compile(r"""\s*-\s+(?P<name>\S+)\s+(?P<master>\S+)
    (?P<rest>(\s+\+\s+(
        (?P<status>PLACED|FIXED|COVER)\s+\(\s*(?P<x>-?\d+)\s+(?P<y>-?\d+)\s*\)\s+(?P<orient>F?[NSEW])
      | UNPLACED
      | SOURCE\s+(NETLIST|DIST|USER|TIMING)
      | WEIGHT\s+\d+
      | REGION\s+\S+
      | HALO\s+(SOFT\s+)?\d+\s+\d+\s+\d+\s+\d+))*)
    \s*;\s*""", re.X)


def read_components(path, wanted):
    """Units and {name: (master, status, x, y, orient)} of the components whose name fits wanted.

    Every statement of the section must be read, or the listing fails.
    """
    found = {}
    units = None
    die = None
    declared = None
    read = 0
    statement = ""
    first_line = 0
    with open(need_file(path, "DEF")) as handle:
        for number, line in enumerate(handle, 1):
            if declared is None:
                match = re.match(r"UNITS\s+DISTANCE\s+MICRONS\s+(\d+)\s*;", line)
                if match:
                    units = int(match[1])
                match = re.match(r"DIEAREA\s+\(\s*(-?\d+)\s+(-?\d+)\s*\)\s+\(\s*(-?\d+)\s+(-?\d+)\s*\)", line)
                if match:
                    die = tuple(int(value) for value in match.groups())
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
            match = COMPONENT.fullmatch(statement)
            if not match:
                raise CheckFailed(f"{path} line {first_line} can't be read: {statement.strip()[:80]}")
            read += 1
            name = re.sub(r"\\(.)", r"\1", match["name"])
            if wanted(name):
                if not match["status"]:
                    raise CheckFailed(f"{path}: {name} is not placed")
                found[name] = (match["master"], match["status"], int(match["x"]), int(match["y"]), match["orient"])
            statement = ""
    if units is None or die is None or declared is None:
        raise CheckFailed(f"{path} has no UNITS, DIEAREA or COMPONENTS section")
    if statement or read != declared:
        raise CheckFailed(f"{path} declares {declared} components and {read} were read")
    return units, die, found


def main():
    parser = argparse.ArgumentParser(description=__doc__)
    parser.add_argument("--def", dest="def_file", required=True, help="final DEF of the level")
    parser.add_argument("--level", required=True)
    parser.add_argument("--top-def", help="final DEF of the top, to list the placements of a partition's instances")
    parser.add_argument("--spares", choices=("required", "optional"), default="required",
                        help="whether a level without spare cells fails, optional for layouts before release 1.2")
    parser.add_argument("--output", required=True)
    args = parser.parse_args()

    # Read the spare cells and hold them to the naming rule
    progress(f"reading the spare cells of {args.level} from {args.def_file}")
    units, die, cells = read_components(args.def_file, spares.looks_like)
    broken = [f"{name}: {spares.judge(name, master)[2]}" for name, (master, *_) in sorted(cells.items())
              if spares.judge(name, master)[2]]
    if broken:
        raise CheckFailed(f"{len(broken)} cells of {args.def_file} are named like spares but break the rule: "
                          + "; ".join(broken[:5]))
    if not cells and args.spares == "required":
        raise CheckFailed(f"{args.def_file} holds no spare cell")
    clusters = Counter(spares.judge(name, master)[0] for name, (master, *_) in cells.items())
    incomplete = sorted(cluster for cluster, count in clusters.items() if count != len(spares.ROLES))
    if incomplete:
        raise CheckFailed(f"clusters without all {len(spares.ROLES)} roles in {args.def_file}: "
                          f"{', '.join(incomplete[:5])}")

    # Find where the top places each instance of a partition
    instances = {}
    if args.top_def:
        progress(f"reading the instances of {args.level} from {args.top_def}")
        top_units, _, placed = read_components(args.top_def, lambda name: True)
        instances = {name: (status, x / top_units, y / top_units, orient)
                     for name, (master, status, x, y, orient) in placed.items() if master == args.level}
        if not instances:
            raise CheckFailed(f"{args.top_def} holds no instance of {args.level}")
        turned = sorted({orient for _, _, _, orient in instances.values()} - {"N", "FS"})
        if turned:
            raise CheckFailed(f"{args.top_def} places {args.level} in {', '.join(turned)}, which the listing "
                              "does not describe")

    # Write the listing
    lines = [f"Spare cells of {args.level}", "", f"Read from {args.def_file}.", ""]
    if instances and die[:2] != (0, 0):
        raise CheckFailed(f"{args.def_file} has its die at {die[0] / units} {die[1] / units} um, not at the origin")
    height = (die[3] - die[1]) / units
    if instances:
        lines += [
            f"The cells are part of the {args.level} master, so every instance of {args.level} carries",
            "them at the same offset in its own frame, and the positions below are in that frame. The",
            "top places the instances at these origins (the lower left corner of each instance):",
            "",
        ]
        for name, (status, x, y, orient) in sorted(instances.items()):
            lines.append(f"  {name:<12} {x:10.3f} {y:10.3f}  {orient}")
        lines += [
            "",
            "A cell at (x, y) with height h lies in the top at (X + x, Y + y) in an instance placed N,",
            f"and at (X + x, Y + {height:.3f} - y - h) in one placed FS, where its orientation flips",
            "between N and FS and between S and FN.",
        ]
    else:
        lines.append("These are the level's own spare cells.")
    lines += [
        "",
        f"Each cluster spare_<row>_<column> holds {len(spares.ROLES)} cells with their inputs tied low through",
        "spare_<row>_<column>_lo. The position is the lower left corner of the placed cell in um, and",
        "the orientation is the DEF's.",
        "",
        f"{len(cells)} spare cells in {len(clusters)} clusters",
        "",
        f"{'instance':<26} {'cell':<24} {'x':>10} {'y':>10}  orient  status",
    ]
    for name, (master, status, x, y, orient) in sorted(cells.items()):
        lines.append(f"{name:<26} {master:<24} {x / units:10.3f} {y / units:10.3f}  {orient:<6}  {status}")
    output = Path(args.output)
    output.parent.mkdir(parents=True, exist_ok=True)
    output.write_text("\n".join(lines) + "\n")
    progress(f"wrote {output} with {len(cells)} spare cells in {len(clusters)} clusters")
    return 0


if __name__ == "__main__":
    main_wrapper(main)
