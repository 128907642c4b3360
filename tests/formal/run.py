#!/usr/bin/env python3
"""Survivor proofs"""

import argparse
import os
import re
import shutil
import signal
import subprocess
import sys
import time
from pathlib import Path

ROOT = Path(__file__).resolve().parents[2]
FORMAL = ROOT / "tests" / "formal"
RTL = ROOT / "rtl"

# Hook the property files into copies of these modules
PROPERTY_PATCHES = [
    ("engine_control.sv", "engine_control_props.patch"),
    ("merge_buffer.sv", "merge_buffer_props.patch"),
    ("output_merge.sv", "output_merge_props.patch"),
]

# name, job file, task, expected outcome, extra patches
PROOFS = [
    ("slot_gate", "output_merge.sby", "slot_gate", "proof", []),
    ("leaf_in_flight", "engine_control.sby", "leaf_in_flight", "proof", []),
    ("next_start", "engine_control.sby", "next_start", "proof", []),
    ("pick_boundary", "engine_control.sby", "pick_boundary", "proof", []),
    ("leaf_in_flight_short_reset", "engine_control.sby", "leaf_in_flight_short_reset", "counterexample", []),
    ("merge_cover", "output_merge.sby", "cover", "cover", []),
    ("engine_cover", "engine_control.sby", "cover", "cover", []),
]

# The write position of this copy starts at beat 1 after a reset, so word 0 is read with the
# stale slot and the slot check must fail.
BAD_INPUT = ("slot_gate_observable", "output_merge.sby", "slot_gate", "proof",
             [("merge_buffer.sv", "slot_gate_observable.patch")])


def progress(text):
    print(f"[{time.strftime('%H:%M:%S')}] {text}", flush=True)


def prepare(folder, patches):
    """Fresh source folder with copies of rtl/ and tests/formal/, patched. Returns an error or None."""
    if folder.exists():
        shutil.rmtree(folder)
    source = folder / "src"
    source.mkdir(parents=True)

    # Copy the RTL and the check files
    for path in sorted(RTL.glob("*.sv")):
        shutil.copy2(path, source / path.name)
    for pattern in ("*.v", "*.sv", "*.svh"):
        for path in sorted(FORMAL.glob(pattern)):
            shutil.copy2(path, source / path.name)

    # Apply the patches to the copies
    for target, patch in PROPERTY_PATCHES + patches:
        patch_path = FORMAL / patch
        if not patch_path.is_file():
            return f"missing patch {patch_path}"
        if not (source / target).is_file():
            return f"missing file rtl/{target}"
        result = subprocess.run(["patch", "--batch", "--fuzz=0", "--no-backup-if-mismatch", "--reject-file=-",
                                 str(source / target), str(patch_path)],
                                capture_output=True, text=True)
        if result.returncode != 0:
            message = " ".join((result.stdout + result.stderr).split())
            return f"{patch} does not apply to rtl/{target} ({message})"
    return None


def run_sby(folder, job, task, timeout):
    """Run one sby task in its own process group. Returns the log text and the exit code, or None on a time-out."""
    shutil.copy2(FORMAL / job, folder / job)
    log_path = folder / "sby.log"
    command = ["sby", "-f", "-d", str(folder / "work"), str(folder / job), task]
    with open(log_path, "w") as log:
        process = subprocess.Popen(command, cwd=folder, stdout=log, stderr=subprocess.STDOUT, start_new_session=True)
        try:
            code = process.wait(timeout=timeout)
        except subprocess.TimeoutExpired:
            stop(process)
            code = None
    return log_path.read_text(errors="replace"), code


def stop(process):
    """End the process group of a run that timed out, the solvers included."""
    for sig in (signal.SIGTERM, signal.SIGKILL):
        try:
            os.killpg(process.pid, sig)
        except ProcessLookupError:
            return
        try:
            process.wait(timeout=30)
            return
        except subprocess.TimeoutExpired:
            continue


def option(job, task, key):
    """Value of an [options] line of the job file that holds for the task or one of its tags."""
    section = None
    tags = {task}
    for line in (FORMAL / job).read_text().splitlines():
        line = line.strip()
        if line.startswith("["):
            section = line
            continue
        if section == "[tasks]" and line.split(":")[0].strip() == task:
            tags.update(line.partition(":")[2].split())
        if section != "[options]" or not line:
            continue
        prefix, _, setting = line.rpartition(":")
        if prefix and prefix.strip() not in tags:
            continue
        words = setting.split()
        if len(words) == 2 and words[0] == key:
            return words[1]
    return None


def pdr_frame(log):
    frames = [int(frame) for frame in re.findall(r"Proved output \d+ in frame (\d+)", log)]
    return max(frames) if frames else None


def judge(log, code, expected, job, task):
    """(ok, detail) of one finished sby run."""
    done = re.findall(r"DONE \((\w+), rc=(\d+)\)", log)
    if not done:
        errors = [line.strip() for line in log.splitlines() if "ERROR" in line]
        return False, f"no result from sby (exit {code}){': ' + errors[-1] if errors else ''}"
    status = done[-1][0]
    failed = re.findall(r"failed assertion \S+ at (\S+)(?: step (\d+))?", log)
    depth = option(job, task, "depth")

    if expected == "counterexample":
        if status == "FAIL" and code == 2 and failed and failed[-1][1]:
            return True, f"counterexample as expected at step {failed[-1][1]} ({failed[-1][0]}), bmc depth {depth}"
        return False, f"expected a counterexample, sby says {status} (exit {code})"

    if status != "PASS" or code != 0:
        where = f", failed assertion at {failed[-1][0]}" + (f" step {failed[-1][1]}" if failed[-1][1] else "") if failed else ""
        return False, f"sby says {status} (exit {code}){where}"

    if expected == "cover":
        steps = [int(step) for step in re.findall(r"reached cover statement .* step (\d+)", log)]
        if not steps:
            return False, "sby passed but reports no reached cover statement"
        return True, f"{len(steps)} cover statements reached at steps {', '.join(map(str, sorted(steps)))}"

    if "successful proof by k-induction" in log:
        closed = re.findall(r"Trying induction in step (\d+)", log)
        return True, f"k-induction, depth {depth}, induction closed at step {closed[-1] if closed else '?'}"
    if re.search(r"\(abc pdr\) returned PASS", log):
        return True, f"PDR, every output proved by frame {pdr_frame(log)}"
    return False, "sby passed but the log shows neither a k-induction nor a PDR proof"


def main():
    parser = argparse.ArgumentParser(description=__doc__)
    parser.add_argument("names", nargs="*", help="proofs to run (all by default)")
    parser.add_argument("--out", default="build/formal", help="build folder")
    parser.add_argument("--timeout", type=int, default=900, help="seconds per sby task")
    parser.add_argument("--bad-input", action="store_true",
                        help="run only the slot check on a copy that makes the mutant observable, which must fail")
    args = parser.parse_args()

    # Pick the proofs
    if args.bad_input:
        proofs = [BAD_INPUT]
    else:
        known = {proof[0]: proof for proof in PROOFS}
        unknown = [name for name in args.names if name not in known]
        if unknown:
            sys.exit(f"unknown proof {', '.join(unknown)} (known: {', '.join(known)})")
        proofs = [known[name] for name in args.names] if args.names else PROOFS

    out = Path(args.out)
    if not out.is_absolute():
        out = ROOT / out
    out.mkdir(parents=True, exist_ok=True)
    results = []

    # Check the tools
    for tool in ("sby", "yosys", "yosys-abc", "yices-smt2", "patch"):
        if shutil.which(tool) is None:
            progress(f"{tool} is not installed")
            results = [(proof[0], False, f"{tool} not found", 0.0) for proof in proofs]
            proofs = []
            break

    # Run each proof in its own folder
    for name, job, task, expected, patches in proofs:
        folder = out / name
        start = time.monotonic()
        progress(f"{name}: preparing {folder.relative_to(ROOT) if folder.is_relative_to(ROOT) else folder}")
        error = prepare(folder, patches)
        if error is None and not (FORMAL / job).is_file():
            error = f"missing job file {FORMAL / job}"
        if error:
            results.append((name, False, error, time.monotonic() - start))
            progress(f"{name}: {error}")
            continue

        progress(f"{name}: sby {job} {task}, time-out {args.timeout} s")
        log, code = run_sby(folder, job, task, args.timeout)
        seconds = time.monotonic() - start
        if code is None:
            ok, detail = False, f"time-out after {args.timeout} s"
        else:
            ok, detail = judge(log, code, expected, job, task)
        results.append((name, ok, detail, seconds))
        progress(f"{name}: {'PASS' if ok else 'FAIL'} in {seconds:.0f} s, log {folder / 'sby.log'}")

    # Report one line per proof
    for name, ok, detail, seconds in results:
        print(f"{'PASS' if ok else 'FAIL'} formal_{name}: {detail}, {seconds:.0f} s", flush=True)
    failed = [result[0] for result in results if not result[1]]
    if not results:
        print("FORMAL FAIL: no proof ran", flush=True)
        return 1
    if failed:
        print(f"FORMAL FAIL: {len(failed)} of {len(results)} ({', '.join(failed)})", flush=True)
        return 1
    print(f"FORMAL PASS: {len(results)} of {len(results)}", flush=True)
    return 0


if __name__ == "__main__":
    sys.exit(main())
