#!/usr/bin/env python3
"""Scan path timing in mode shift with scan_en free"""

import argparse
import csv
import os
import re
import sys
from pathlib import Path

sys.path.insert(0, str(Path(__file__).resolve().parent))
from checklib import Checker, CheckFailed, main_wrapper, need_file, netlist_cells, progress, run_tool  # noqa: E402

SCRIPT = Path(__file__).resolve().parent / "shift_timing.tcl"
LISTED = 10


def read_slack(text, pin, path):
    if text == "none":
        return None
    if not re.fullmatch(r"-?\d+(\.\d+)?", text):
        raise CheckFailed(f"{path}: slack {text!r} of {pin} can't be read")
    return float(text)


def read_table(path):
    """[(kind, pin, clock, setup, hold)] with None where no path was found."""
    rows = []
    with open(need_file(path, "scan slack table")) as handle:
        for row in csv.DictReader(handle):
            if row["kind"] not in ("SI", "scan_out") or not row["pin"] or not row["clock"]:
                raise CheckFailed(f"{path}: row {row} can't be read")
            rows.append((row["kind"], row["pin"], row["clock"], read_slack(row["setup_ps"], row["pin"], path),
                         read_slack(row["hold_ps"], row["pin"], path)))
    return rows


def run_session(args, level, corner, netlists, spefs, top, sdc, libraries, out):
    """One timer session, which writes the slack of each scan input and scan output port."""
    name = f"{level}_{corner}"
    table = out / f"{name}.csv"
    log = out / f"{name}.log"
    os.environ.update({
        "SHIFT_TIMING_LEFS": " ".join(args.lef),
        "SHIFT_TIMING_LIBS": " ".join(libraries),
        "SHIFT_TIMING_NETLISTS": " ".join(str(Path(path).resolve()) for path in netlists),
        "SHIFT_TIMING_TOP": top,
        "SHIFT_TIMING_SPEF": " ".join(f"{path} {Path(spef).resolve()}" for path, spef in spefs),
        "SHIFT_TIMING_SDC": str(Path(sdc).resolve()),
        "SHIFT_TIMING_CORNER": corner,
        "SHIFT_TIMING_SCAN_CELL": args.scan_cell,
        "SHIFT_TIMING_OUT": str(table.resolve()),
    })
    table.unlink(missing_ok=True)
    progress(f"timing the scan paths of {level} at corner {corner}")
    code, text = run_tool([args.timer, str(SCRIPT), str((out / f"{name}.timer.log").resolve()), str(args.threads)],
                          log, args.timeout)
    if code != 0:
        errors = re.findall(r"^Error: (.*)$", text, re.M)
        raise CheckFailed(f"the timer exited with {code} on {level} ({corner})"
                          + (f", {errors[-1]}" if errors else "") + f"; see {log}")
    for line in text.splitlines():
        if re.search(r"\[(ERROR|WARNING) (STA|ODB|ORD)-\d+\].*(spef|SPEF|not found|unannotated)", line):
            print(f"  {line}")

    referenced = re.search(r"^shift timing: (\d+) output ports timed on the clock's edge", text, re.M)
    if not referenced:
        raise CheckFailed(f"{log} has no count of the output ports with a reference pin")
    progress(f"{referenced[1]} output ports timed from their reference pin's clock arrival, as sign-off times them")

    # Refuse a session whose parasitics are incomplete
    annotation = re.search(r"^unannotated drivers with loads (\d+), without loads (\d+)", text, re.M)
    if not annotation:
        raise CheckFailed(f"{log} has no parasitic annotation count")
    if int(annotation[1]):
        raise CheckFailed(f"{annotation[1]} drivers with loads have no parasitics in {level} ({corner}); see {log}")
    loose = sum(int(match[2]) for match in re.finditer(r"(\d+) loads of (\d+) nets are not joined to their drivers", text))

    counts = re.search(r"^shift timing: scan flops (\d+), scan output ports (\d+)", text, re.M)
    if not counts:
        raise CheckFailed(f"{log} has no scan flop count")
    rows = read_table(table)
    inputs = sum(1 for row in rows if row[0] == "SI")
    if inputs != int(counts[1]) or len(rows) - inputs != int(counts[2]):
        raise CheckFailed(f"{table} holds {inputs} scan inputs and {len(rows) - inputs} scan outputs, "
                          f"but the timer found {counts[1]} and {counts[2]}")
    return rows, loose


def listed(names):
    text = ", ".join(names[:LISTED])
    return text + (f" and {len(names) - LISTED} more" if len(names) > LISTED else "")


def judge(checker, level, corner, rows, expected, scan_cell):
    """PASS or FAIL on clocks, unchecked paths and slack; the worst at a scan input as (setup, hold)."""
    key = f"{level}_{corner}"
    inputs = [row for row in rows if row[0] == "SI"]
    outputs = [row for row in rows if row[0] == "scan_out"]

    # Every scan flop must see a clock
    unclocked = [row[1].rsplit("/", 1)[0] for row in inputs if row[2] == "none"]
    clocks = sorted({clock for row in inputs if row[2] != "none" for clock in row[2].split()})
    detail = f"{len(inputs)} scan flops"
    if len(inputs) != expected:
        detail += f" against {expected} {scan_cell} cells in the netlists"
    if unclocked:
        detail += f", {len(unclocked)} without a clock: {listed(unclocked)}"
    else:
        detail += f", every one clocked by {' '.join(clocks)}"
    checker.item(f"{key}_clocks", len(inputs) == expected and not unclocked, detail)

    # Every scan input and scan output port must have a setup and a hold check
    unchecked = [row for row in rows if row[3] is None or row[4] is None]
    detail = f"{len(inputs)} scan inputs and {len(outputs)} scan output ports"
    if unchecked:
        detail += f", {len(unchecked)} without a timed setup or hold path: {listed([row[1] for row in unchecked])}"
        checker.item(f"{key}_checked", False, detail)
        for kind, pin, clock, *slacks in unchecked[:2 * LISTED]:
            setup, hold = ("none" if slack is None else f"{slack:.1f}" for slack in slacks)
            print(f"  unchecked {pin}: clock {clock}, setup {setup}, hold {hold}")
        if len(unchecked) > 2 * LISTED:
            print(f"  and {len(unchecked) - 2 * LISTED} more, with none in the slack table")
    else:
        checker.item(f"{key}_checked", bool(inputs), detail + ", each with a setup and a hold check")

    # No scan path may have negative slack
    worst = []
    for index, check in ((3, "setup"), (4, "hold")):
        parts = []
        negative = 0
        for kind, group, what in (("SI", inputs, "scan inputs"), ("scan_out", outputs, "scan output ports")):
            timed = sorted((row[index], row[1]) for row in group if row[index] is not None)
            negative += sum(1 for slack, _ in timed if slack < 0)
            if timed:
                parts.append(f"{timed[0][0]:.1f} ps at {timed[0][1]} over {len(timed)} {what}")
            if kind == "SI":
                worst.append(timed[0] if timed else None)
        detail = f"worst {check} slack " + (", ".join(parts) if parts else "none, no scan path is timed")
        if negative:
            detail += f", {negative} negative"
        checker.item(f"{key}_{check}", worst[-1] is not None and not negative, detail)
    return worst


def main():
    parser = argparse.ArgumentParser(description=__doc__)
    parser.add_argument("--engine-netlist", required=True, help="final netlist of the engine")
    parser.add_argument("--engine-spef", required=True, help="extracted parasitics of the engine, with CORNER in the path")
    parser.add_argument("--top-netlist", help="final netlist of the top, for the flat level")
    parser.add_argument("--top-spef", help="extracted parasitics of the top, with CORNER in the path")
    parser.add_argument("--top-sdc", default="constraints/bvh_builder.sdc")
    parser.add_argument("--engine-sdc", default="constraints/bvh_engine.sdc")
    parser.add_argument("--top", default="bvh_builder", help="module of the top")
    parser.add_argument("--engine", default="bvh_engine", help="module of the engine")
    parser.add_argument("--levels", default="engine flat", help="engine alone, flat design, or both")
    parser.add_argument("--slow-corner", default="SS")
    parser.add_argument("--fast-corner", default="FF")
    parser.add_argument("--slow-lib", action="append", default=[])
    parser.add_argument("--fast-lib", action="append", default=[])
    parser.add_argument("--lef", action="append", default=[])
    parser.add_argument("--scan-cell", default="SDFHx1_ASAP7_75t_L")
    parser.add_argument("--timer", required=True, help="timer wrapper: SCRIPT LOG THREADS")
    parser.add_argument("--out", required=True)
    parser.add_argument("--threads", type=int, default=4)
    parser.add_argument("--timeout", type=int, default=900)
    parser.add_argument("--pending", default="signoff/pending")
    args = parser.parse_args()
    out = Path(args.out)
    out.mkdir(parents=True, exist_ok=True)

    # Find every input before any timing
    levels = args.levels.split()
    if not levels or set(levels) - {"engine", "flat"}:
        raise CheckFailed(f"levels {args.levels!r} must be engine, flat or both")
    corners = [args.slow_corner, args.fast_corner]
    libraries = {args.slow_corner: args.slow_lib, args.fast_corner: args.fast_lib}
    progress(f"scan path timing of {' and '.join(levels)} at corners {', '.join(corners)} in mode shift, scan_en free")
    inputs = [("engine netlist", args.engine_netlist)]
    inputs += [("engine parasitics", args.engine_spef.replace("CORNER", corner)) for corner in corners]
    if "flat" in levels:
        if not args.top_netlist or not args.top_spef:
            raise CheckFailed("the flat level needs --top-netlist and --top-spef")
        inputs.append(("top netlist", args.top_netlist))
        inputs += [("top parasitics", args.top_spef.replace("CORNER", corner)) for corner in corners]
    for corner in corners:
        if not libraries[corner]:
            raise CheckFailed(f"no Liberty given for corner {corner}")
        inputs += [("Liberty", library) for library in libraries[corner]]
    inputs += [("view or constraint", path) for path in (*args.lef, args.engine_sdc, args.top_sdc)]
    for what, path in inputs:
        need_file(path, what)

    # Count the scan flops that each level must hold
    engine_flops = sum(1 for master in netlist_cells(args.engine_netlist).values() if master == args.scan_cell)
    if not engine_flops:
        raise CheckFailed(f"{args.engine_netlist} holds no {args.scan_cell} instance")
    expected = {"engine": engine_flops}
    instances = []
    if "flat" in levels:
        top_cells = netlist_cells(args.top_netlist)
        instances = sorted(name for name, master in top_cells.items() if master == args.engine)
        if not instances:
            raise CheckFailed(f"{args.top_netlist} holds no {args.engine} instance")
        top_flops = sum(1 for master in top_cells.values() if master == args.scan_cell)
        expected["flat"] = top_flops + len(instances) * engine_flops
        progress(f"engine instances {', '.join(instances)}")
    progress("scan flops expected: " + ", ".join(f"{level} {count}" for level, count in expected.items()))

    checker = Checker("shift_timing", args.pending)
    table = []
    overall = {"setup": None, "hold": None}
    for level in levels:
        for corner in corners:
            engine_spef = args.engine_spef.replace("CORNER", corner)
            if level == "engine":
                rows, loose = run_session(args, level, corner, [args.engine_netlist], [(".", engine_spef)],
                                          args.engine, args.engine_sdc, libraries[corner], out)
            else:
                spefs = [(".", args.top_spef.replace("CORNER", corner))] + [(instance, engine_spef) for instance in instances]
                rows, loose = run_session(args, level, corner, [args.engine_netlist, args.top_netlist], spefs,
                                          args.top, args.top_sdc, libraries[corner], out)

                # A net whose parasitics from the two levels are not joined is timed without the
                # wire from the top's driver to the engine's loads
                checker.item(f"{level}_{corner}_joined_nets", loose == 0,
                             f"{loose} nets with loads that the parasitics leave apart from their drivers")
            worst = judge(checker, level, corner, rows, expected[level], args.scan_cell)
            for check, found in zip(("setup", "hold"), worst):
                if found and (overall[check] is None or found[0] < overall[check][0]):
                    overall[check] = (found[0], f"{found[1]} ({level}, {corner})")
            table += [[level, corner, *row] for row in rows]

    # Keep the table of every scan path end
    path = out / "scan_slack.csv"
    with open(path, "w", newline="") as handle:
        writer = csv.writer(handle)
        writer.writerow(["level", "corner", "kind", "pin", "clock", "setup_ps", "hold_ps"])
        for row in table:
            writer.writerow(["none" if value is None else value for value in row])
    progress(f"wrote {path}")
    for check, found in overall.items():
        progress(f"worst {check} slack at a scan input: " + (f"{found[0]:.1f} ps at {found[1]}" if found else "none"))
    return checker.verdict("SHIFT TIMING")


if __name__ == "__main__":
    main_wrapper(main)
