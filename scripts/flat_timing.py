#!/usr/bin/env python3
"""Flat timing at the engine ports"""

import argparse
import csv
import os
import re
import sys
from pathlib import Path

sys.path.insert(0, str(Path(__file__).resolve().parent))
from checklib import Checker, CheckFailed, main_wrapper, need_file, netlist_cells, progress, run_tool  # noqa: E402

SCRIPT = Path(__file__).resolve().parent / "port_timing.tcl"
# Slack is printed to 0.1 ps, so a difference within rounding is no loss
ROUNDING_PS = 0.1


def read_slacks(path):
    """{(instance, port): (direction, setup, hold)} with None where no path was found."""
    slacks = {}
    with open(need_file(path, "port slack table")) as handle:
        for row in csv.DictReader(handle):
            values = []
            for key in ("setup_ps", "hold_ps"):
                if row[key] == "none":
                    values.append(None)
                elif re.fullmatch(r"-?\d+(\.\d+)?", row[key]):
                    values.append(float(row[key]))
                else:
                    raise CheckFailed(f"{path}: slack {row[key]!r} of {row['port']} can't be read")
            slacks[(row["instance"], row["port"])] = (row["direction"], *values)
    if not slacks:
        raise CheckFailed(f"{path} holds no port")
    return slacks


def run_session(args, name, mode, corner, netlists, spefs, top, sdc, instances, libraries, out):
    """One timer session, which writes the slack of each port or block pin."""
    table = out / f"{name}_{mode}_{corner}.csv"
    log = out / f"{name}_{mode}_{corner}.log"
    environment = {
        "PORT_TIMING_LEFS": " ".join(args.lef),
        "PORT_TIMING_LIBS": " ".join(libraries),
        "PORT_TIMING_NETLISTS": " ".join(str(Path(path).resolve()) for path in netlists),
        "PORT_TIMING_TOP": top,
        "PORT_TIMING_SPEF": " ".join(f"{path} {Path(spef).resolve()}" for path, spef in spefs),
        "PORT_TIMING_MODE": mode,
        "PORT_TIMING_PERIOD": str(args.period_ps),
        "PORT_TIMING_SDC": str(Path(sdc).resolve()),
        "PORT_TIMING_CORNER": corner,
        "PORT_TIMING_INSTANCES": " ".join(instances),
        "PORT_TIMING_OUT": str(table.resolve()),
    }
    os.environ.update(environment)
    table.unlink(missing_ok=True)
    progress(f"timing {name} in mode {mode} at corner {corner}")
    code, text = run_tool([args.timer, str(SCRIPT), str((out / f"{name}_{mode}_{corner}.timer.log").resolve()),
                           str(args.threads)], log, args.timeout)
    if code != 0:
        errors = re.findall(r"^Error: (.*)$", text, re.M)
        raise CheckFailed(f"the timer exited with {code} on {name} ({mode}, {corner})"
                          + (f", {errors[-1]}" if errors else "") + f"; see {log}")
    for line in text.splitlines():
        if re.search(r"\[(ERROR|WARNING) (STA|ODB|ORD)-\d+\].*(spef|SPEF|not found|unannotated)", line):
            print(f"  {line}")
    referenced = re.search(r"^port timing: (\d+) output ports timed on the clock's edge", text, re.M)
    if not referenced:
        raise CheckFailed(f"{log} has no count of the output ports with a reference pin")
    progress(f"{referenced[1]} output ports timed from their reference pin's clock arrival, as sign-off times them")
    annotation = re.search(r"^unannotated drivers with loads (\d+), without loads (\d+)", text, re.M)
    if not annotation:
        raise CheckFailed(f"{log} has no parasitic annotation count")
    if int(annotation[1]):
        raise CheckFailed(f"{annotation[1]} drivers with loads have no parasitics in {name} ({mode}, {corner}); "
                          f"see {log}")
    worst = {"loose": 0}
    for loose in re.finditer(r"(\d+) loads of (\d+) nets are not joined to their drivers", text):
        worst["loose"] += int(loose[2])
    for kind in ("max", "min"):
        match = re.search(rf"^worst slack {kind} (-?[\d.]+|INF|-INF)", text, re.M)
        if not match:
            raise CheckFailed(f"{log} has no worst {kind} slack")
        worst[kind] = float(match[1].replace("INF", "inf"))
    return read_slacks(table), worst


def main():
    parser = argparse.ArgumentParser(description=__doc__)
    parser.add_argument("--top-netlist", required=True, help="final netlist of the top")
    parser.add_argument("--engine-netlist", required=True, help="final netlist of the engine")
    parser.add_argument("--top-spef", required=True, help="extracted parasitics of the top, with CORNER in the path")
    parser.add_argument("--engine-spef", required=True, help="extracted parasitics of the engine, with CORNER in the path")
    parser.add_argument("--top-sdc", default="constraints/bvh_builder.sdc")
    parser.add_argument("--engine-sdc", default="constraints/bvh_engine.sdc")
    parser.add_argument("--top", default="bvh_builder", help="module of the top")
    parser.add_argument("--engine", default="bvh_engine", help="module of the engine")
    parser.add_argument("--setup-corner", default="SS")
    parser.add_argument("--hold-corners", default="SS FF")
    parser.add_argument("--modes", default="func shift")
    parser.add_argument("--slow-lib", action="append", default=[])
    parser.add_argument("--fast-lib", action="append", default=[])
    parser.add_argument("--lef", action="append", default=[])
    parser.add_argument("--timer", required=True, help="timer wrapper: SCRIPT LOG THREADS")
    parser.add_argument("--out", required=True)
    parser.add_argument("--threads", type=int, default=4)
    parser.add_argument("--timeout", type=int, default=900)
    parser.add_argument("--pending", default="signoff/pending")
    parser.add_argument("--period-ps", type=int, default=1000, help="functional period of the grade")
    parser.add_argument("--name", default="flat_timing", help="prefix of the result keys")
    args = parser.parse_args()
    out = Path(args.out)
    out.mkdir(parents=True, exist_ok=True)

    # Find every input before any timing
    corners = [args.setup_corner] + [corner for corner in args.hold_corners.split() if corner != args.setup_corner]
    libraries = {args.setup_corner: args.slow_lib}
    for corner in corners[1:]:
        libraries[corner] = args.fast_lib
    progress(f"flat timing of the top and its engines at corners {', '.join(corners)}, period {args.period_ps} ps")
    need_file(args.top_netlist, "top netlist")
    need_file(args.engine_netlist, "engine netlist")
    for corner in corners:
        need_file(args.top_spef.replace("CORNER", corner), "top parasitics")
        need_file(args.engine_spef.replace("CORNER", corner), "engine parasitics")
        if not libraries[corner]:
            raise CheckFailed(f"no Liberty given for corner {corner}")
        for library in libraries[corner]:
            need_file(library, "Liberty")
    for path in (*args.lef, args.top_sdc, args.engine_sdc):
        need_file(path, "view or constraint")
    instances = sorted(name for name, master in netlist_cells(args.top_netlist).items() if master == args.engine)
    if not instances:
        raise CheckFailed(f"{args.top_netlist} holds no {args.engine} instance")
    progress(f"engine instances {', '.join(instances)}")

    checker = Checker(args.name, args.pending)
    rows = []
    for mode in args.modes.split():
        for corner in corners:
            engine_spef = args.engine_spef.replace("CORNER", corner)
            alone, _ = run_session(args, "engine", mode, corner, [args.engine_netlist], [(".", engine_spef)],
                                   args.engine, args.engine_sdc, [], libraries[corner], out)
            spefs = [(".", args.top_spef.replace("CORNER", corner))] + [(instance, engine_spef) for instance in instances]
            flat, worst = run_session(args, "flat", mode, corner, [args.engine_netlist, args.top_netlist], spefs,
                                      args.top, args.top_sdc, instances, libraries[corner], out)

            # Judge the whole flat design. A net whose parasitics from the two levels are not joined
            # is timed without the wire from the top's driver to the engine's loads.
            checker.item(f"{mode}_{corner}_joined_nets", worst["loose"] == 0,
                         f"{worst['loose']} nets with loads that the parasitics leave apart from their drivers")
            checks = (["setup"] if corner == args.setup_corner else []) + (["hold"] if corner in args.hold_corners.split() else [])
            for check in checks:
                value = worst["max" if check == "setup" else "min"]
                checker.item(f"{mode}_{corner}_{check}", value >= 0, f"worst flat {check} slack {value:.1f} ps")

            # Compare each engine pin with the engine's own slack at that port
            for check in checks:
                index = 1 if check == "setup" else 2
                losses = []
                missing = []
                for instance in instances:
                    for (_, port), values in alone.items():
                        budgeted = values[index]
                        if (instance, port) not in flat:
                            raise CheckFailed(f"flat timing has no pin {instance}/{port}")
                        measured = flat[(instance, port)][index]
                        rows.append([mode, corner, check, instance, port, values[0], budgeted, measured])
                        if budgeted is None:
                            continue
                        if measured is None:
                            missing.append(f"{instance}/{port}")
                        elif measured < budgeted - ROUNDING_PS:
                            losses.append((measured - budgeted, f"{instance}/{port}", measured, budgeted))
                timed = sum(1 for (_, port), values in alone.items() if values[index] is not None) * len(instances)
                worst_loss = min(losses) if losses else None
                detail = f"{timed} engine pins with a {check} path alone, {len(losses)} worse flat"
                if worst_loss:
                    detail += f", worst {worst_loss[1]} at {worst_loss[2]:.1f} ps flat against {worst_loss[3]:.1f} alone"
                if missing:
                    detail += f", {len(missing)} without a flat path such as {missing[0]}"
                checker.item(f"{mode}_{corner}_{check}_ports", timed > 0 and not losses and not missing, detail)

    # Keep the table of every pin
    table = out / "engine_ports.csv"
    with open(table, "w", newline="") as handle:
        writer = csv.writer(handle)
        writer.writerow(["mode", "corner", "check", "instance", "port", "direction", "engine_alone_ps", "flat_ps"])
        for row in rows:
            writer.writerow(["none" if value is None else value for value in row])
    progress(f"wrote {table}")
    return checker.verdict("FLAT TIMING")


if __name__ == "__main__":
    main_wrapper(main)
