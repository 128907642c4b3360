#!/usr/bin/env python3
"""Testbench runs on a copy of the RTL or on netlists"""

import argparse
import json
import re
import shlex
import sys
from pathlib import Path

sys.path.insert(0, str(Path(__file__).resolve().parent))

from cell_models import build_models  # noqa: E402
from checklib import (Checker, CheckFailed, design_files, main_wrapper, need_file, netlist_cells,  # noqa: E402
                      progress, run_tool)


def run_name(plusargs):
    match = re.search(r"\+test=(\S+)", plusargs)
    if not match:
        raise CheckFailed(f"bench run without +test: {plusargs}")
    return match[1]


def main():
    parser = argparse.ArgumentParser(description=__doc__)
    parser.add_argument("--design", required=True, help="design file whose bench and runs are used")
    parser.add_argument("--rtl-replacement", help="folder whose RTL files replace those of the same name")
    parser.add_argument("--extra-file", action="append", default=[], help="bench file read after the design's")
    parser.add_argument("--plusarg", action="append", default=[], help="plusarg added to every run")
    parser.add_argument("--netlist", action="append", default=[],
                        help="netlist that stands in for the design's RTL, the top's last")
    parser.add_argument("--lib", action="append", default=[], help="Liberty files of the cells and SRAM")
    parser.add_argument("--simulator", required=True, help="simulator wrapper: TOP FILE_LIST THREADS")
    parser.add_argument("--simulator-option", action="append", default=[],
                        help="option passed to the simulator after the thread count")
    parser.add_argument("--threads", type=int, default=4)
    parser.add_argument("--timeout", type=int, default=300)
    parser.add_argument("--runs", help="comma-separated test names, default every run of the design file")
    parser.add_argument("--expect-fail", metavar="PATTERN",
                        help="some run must end in BENCH FAIL with an ERROR line that matches PATTERN")
    parser.add_argument("--name", default="bench", help="prefix of the result keys")
    parser.add_argument("--out", required=True)
    args = parser.parse_args()
    if args.expect_fail is not None and not args.expect_fail.strip():
        raise CheckFailed("the expected error is empty, so any failure would count")
    out = Path(args.out)
    out.mkdir(parents=True, exist_ok=True)

    # Collect the RTL or the netlists, the bench and its runs
    top, files = design_files(args.design, args.rtl_replacement)
    if args.netlist:
        if args.rtl_replacement:
            raise CheckFailed("--netlist and --rtl-replacement exclude each other")
        packages = [path for path in files if re.search(r"^\s*package\s+\w+", path.read_text(), re.M)
                    and not re.search(r"^\s*module\s+\w+", path.read_text(), re.M)]
        files = packages + [need_file(name, "netlist") for name in args.netlist]
        if not any(f"module {top} " in path.read_text() or f"module {top}(" in path.read_text() for path in files):
            raise CheckFailed(f"no netlist of {', '.join(args.netlist)} holds the module {top}")
    bench = json.loads(Path(args.design).read_text())["bench"]
    bench_files = [need_file(name, "bench file") for name in bench["files"] + args.extra_file]
    runs = bench["plusargs"]
    if args.runs:
        wanted = args.runs.split(",")
        runs = [plusargs for plusargs in runs if run_name(plusargs) in wanted]
        missing = set(wanted) - {run_name(plusargs) for plusargs in runs}
        if missing:
            raise CheckFailed(f"{args.design} has no run {', '.join(sorted(missing))}")
    progress(f"{top}: {len(files)} {'netlists' if args.netlist else 'RTL files'}"
             + (f", with replacements from {args.rtl_replacement}" if args.rtl_replacement else "")
             + f", bench {bench['top']} of {len(bench_files)} files, {len(runs)} runs"
             + (f", adding {' '.join(args.plusarg)}" if args.plusarg else ""))

    # Model the cells and SRAMs that the RTL or the netlists instantiate
    instantiated = set()
    for path in files:
        if args.netlist:
            instantiated |= set(netlist_cells(path).values())
            continue
        instantiated |= set(re.findall(r"^\s*([A-Za-z]\w*_ASAP7_\w+|fakeram\w+)\s+\w+\s*\(", path.read_text(), re.M))
    if args.netlist:
        defined = set()
        for path in files:
            defined |= set(re.findall(r"^\s*module\s+([\w$]+)", path.read_text(), re.M))
        instantiated -= defined
    models = build_models(args.lib, out / "models", instantiated)

    checker = Checker(args.name)
    caught = []
    for plusargs in runs:
        name = run_name(plusargs)
        file_list = out / f"{name}.f"
        words = shlex.split(plusargs) + args.plusarg
        lines = [str(Path(path).resolve()) for path in [models, *files, *bench_files]] + words
        file_list.write_text("\n".join(lines) + "\n")
        progress(f"run {name}: {' '.join(words)}")
        code, log = run_tool([args.simulator, bench["top"], str(file_list.resolve()), str(args.threads),
                              *args.simulator_option],
                             out / f"{name}.log", args.timeout)
        lines = [line for line in log.splitlines() if line.strip()]
        summary = next((line for line in reversed(lines) if line.startswith("bench: ") and " cycles, " in line), "")
        errors = [line for line in lines if line.startswith("ERROR")]
        passed = code == 0 and lines and lines[-1] == "BENCH PASS" and not any("BENCH FAIL" in line for line in lines)
        if args.expect_fail is None:
            checker.item(name, passed, summary or f"exit code {code}, no summary line; see {out / name}.log")
            for line in errors[:4]:
                print(f"  {line}", flush=True)
            continue

        # A failing run counts only with its own error; a crash or a build error is no catch
        matching = [line for line in errors if re.search(args.expect_fail, line)]
        failed = any(line.startswith("BENCH FAIL") for line in lines)
        for line in (matching or errors)[:2]:
            print(f"  {line}", flush=True)
        if failed and matching:
            caught.append(name)
            progress(f"run {name} caught it: BENCH FAIL with {len(matching)} matching errors of {len(errors)}")
        elif failed:
            progress(f"run {name} failed with other errors only; see {out / name}.log")
        else:
            progress(f"run {name} passed (exit code {code}); see {out / name}.log")
    if args.expect_fail is not None:
        checker.item("caught", bool(caught), f"{len(caught)} of {len(runs)} runs fail with the expected error"
                     + (f" ({', '.join(caught)})" if caught else ""))
    return checker.verdict(args.name.upper().replace("_", " "))


if __name__ == "__main__":
    main_wrapper(main)
