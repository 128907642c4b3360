#!/usr/bin/env python3
"""Run time and recorded peak memory of each step of a make signoff run"""

import argparse
import json
import re
import sys
from datetime import datetime, timedelta
from pathlib import Path

sys.path.insert(0, str(Path(__file__).resolve().parent))
from checklib import CheckFailed, main_wrapper, need_file, progress  # noqa: E402

# Files that each step writes last, below the build folder, and logs that may record its peak
STEP_FILES = {
    "engine to GDS and views": (["bvh_engine/final.gds", "bvh_engine/views/*"],
                                ["synth/bvh_engine.log", "bvh_engine/logs/*.log"]),
    "engine sign-off at both grades": (["signoff/bvh_engine_full/report.json",
                                        "signoff/bvh_engine_1100_full/report.json"], []),
    "top to GDS": (["bvh_builder/final.gds"], ["synth/bvh_builder.log", "bvh_builder/logs/*.log"]),
    "top sign-off at both grades": (["signoff/bvh_builder_full/report.json"], []),
    "engine scan shift": (["checks/scan_shift_bvh_engine/*"], ["checks/scan_shift_bvh_engine/*.log"]),
    "top scan shift": (["checks/scan_shift_bvh_builder/*"], ["checks/scan_shift_bvh_builder/*.log"]),
    "reset simulation": (["checks/reset_sim_*/*"], ["checks/reset_sim_*/*.log"]),
    "flat timing": (["checks/flat_timing/*", "checks/flat_timing_1100/*"],
                    ["checks/flat_timing/*.log", "checks/flat_timing_1100/*.log"]),
    "shift timing": (["checks/shift_timing/*"], ["checks/shift_timing/*.log"]),
    "figures": (["checks/figures/*", "checks/figures/cell_count/*"], ["checks/figures/*.log"]),
    "bad inputs": (["checks/bad_inputs/*", "checks/bad_inputs/*/*"], ["checks/bad_inputs/*.log"]),
    "hand-made mutants": (["checks/mutants/**/*"], ["checks/mutants/**/*.log"]),
    "load probe bench": (["checks/probe_bench/*"], ["checks/probe_bench/*.log"]),
}
PEAK = re.compile(r"peak(?: memory)?[ =]+([\d.]+) ?(MB|GB)")
STEP_LINE = re.compile(r"^signoff: (.+?)( passed| FAILED)?$")
CHECK_LINE = re.compile(r"^(PASS|FAIL|N/A)\s+\S+\s+.*?, ([\d.]+) s$")


def newest(build, patterns):
    times = [path.stat().st_mtime for pattern in patterns for path in build.glob(pattern) if path.is_file()]
    return datetime.fromtimestamp(max(times)) if times else None


def largest_peak(build, patterns):
    peak = None
    where = None
    for pattern in patterns:
        for path in build.glob(pattern):
            for match in PEAK.finditer(path.read_text(errors="replace")):
                value = float(match[1]) * (1024 if match[2] == "GB" else 1)
                if peak is None or value > peak:
                    peak, where = value, path.name
    return peak, where


def main():
    parser = argparse.ArgumentParser(description=__doc__)
    parser.add_argument("--log", required=True, help="output of make signoff")
    parser.add_argument("--start", required=True, help="file holding the run's start time, as date prints it")
    parser.add_argument("--build", required=True, help="build folder of the run")
    parser.add_argument("--repeat", help="log of a repeated sign-off step, to read its check times")
    args = parser.parse_args()
    build = Path(args.build)
    text = need_file(args.log, "make signoff log").read_text(errors="replace")
    started = datetime.strptime(need_file(args.start, "start time").read_text().strip(), "%a %b %d %H:%M:%S %Z %Y")
    progress(f"run started {started:%H:%M:%S}")

    # Find each step and its verdict
    steps = []
    runs = {}
    current = None
    for line in text.splitlines():
        step = STEP_LINE.match(line)
        if step and step[1] in STEP_FILES:
            if step[2]:
                steps.append((step[1], step[2].strip()))
                current = None
            else:
                current = step[1]
            continue
        check = CHECK_LINE.match(line)
        if check and current:
            runs.setdefault(current, []).append(float(check[2]))
    if [name for name, _ in steps] != list(STEP_FILES):
        raise CheckFailed(f"{args.log} holds the steps {[name for name, _ in steps]}, not the {len(STEP_FILES)} expected")

    # Time each step from the newest file it wrote, as the log stamps no step
    rows = []
    before = started
    for name, verdict in steps:
        written, logs = STEP_FILES[name]
        finished = newest(build, written)
        if finished is None:
            raise CheckFailed(f"no file of step {name} is left in {build}")
        finished = max(finished, before)
        peak, where = largest_peak(build, logs)
        checks = max(runs.get(name, [0.0]))
        rows.append((name, verdict, before, finished, checks, peak, where))
        before = finished

    # Report
    print(f"{'step':<32} {'verdict':<7} {'from':>8} {'to':>8} {'minutes':>7} {'checks s':>8} {'peak MB':>8}  peak from")
    for name, verdict, start, end, checks, peak, where in rows:
        print(f"{name:<32} {verdict:<7} {start:%H:%M:%S} {end:%H:%M:%S} {(end - start) / timedelta(minutes=1):>7.1f} "
              f"{checks:>8.0f} {peak if peak is not None else 'none':>8}  {where or 'no log records a peak'}")
    total = rows[-1][3] - started
    print(f"whole run {total / timedelta(minutes=1):.1f} minutes, to the last step's newest file")
    if args.repeat:
        repeat = need_file(args.repeat, "repeated step log").read_text(errors="replace")
        seconds = [float(match[2]) for match in map(CHECK_LINE.match, repeat.splitlines()) if match]
        print(f"repeated step {Path(args.repeat).name}: {len(seconds)} checks, the last done after "
              f"{max(seconds):.0f} s")
    for name in ("bvh_engine_full", "bvh_engine_1100_full", "bvh_builder_full", "bvh_builder_1100_full"):
        report = build / "signoff" / name / "report.json"
        if report.exists():
            checks = json.loads(report.read_text())["checks"]
            slowest = max(checks.items(), key=lambda item: item[1].get("seconds") or 0)
            print(f"{name}: {len(checks)} checks, the last done after {slowest[1]['seconds']:.0f} s ({slowest[0]})")


if __name__ == "__main__":
    main_wrapper(main)
