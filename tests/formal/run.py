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

# name, job file, task, expected outcome, extra patches. A step check compares two copies that
# share their registers, so that one step from any shared state stands for every cycle.
PROOFS = [
    ("slot_gate", "output_merge.sby", "slot_gate", "proof", []),
    ("leaf_in_flight", "engine_control.sby", "leaf_in_flight", "proof", []),
    ("next_start", "engine_control.sby", "next_start", "proof", []),
    ("pick_boundary", "engine_control.sby", "pick_boundary", "proof", []),
    ("leaf_in_flight_short_reset", "engine_control.sby", "leaf_in_flight_short_reset", "counterexample", []),
    ("merge_cover", "output_merge.sby", "cover", "cover", []),
    ("engine_cover", "engine_control.sby", "cover", "cover", []),
    ("stack_depth", "out_of_range.sby", "stack_depth", "proof", []),
    ("stack_read", "out_of_range.sby", "stack_read", "step", [("node_stack.sv", "stack_free.patch")]),
    ("stack_alone", "out_of_range.sby", "stack_alone", "counterexample", [("node_stack.sv", "stack_free.patch")]),
    ("read_list", "out_of_range.sby", "read_list", "proof", []),
    ("list_read", "out_of_range.sby", "list_read", "step", [("bvh_engine.sv", "list_free.patch")]),
]

# Copies with a fault that a check exists to catch, each of which the check must reject with a
# counterexample. The write position of the first starts at beat 1 after a reset, so word 0 is
# read with the stale slot. The second pops an empty stack. In the third the value read past the
# top of an empty stack reaches node_offset_q, in the fourth a small task's leaf reads name list 3,
# and in the fifth the record output takes the read entry in every cycle.
BAD_INPUTS = [
    ("slot_gate_observable", "output_merge.sby", "slot_gate", "proof",
     [("merge_buffer.sv", "slot_gate_observable.patch")]),
    ("stack_depth_empty_pop", "out_of_range.sby", "stack_depth", "proof",
     [("engine_control.sv", "stack_depth_empty_pop.patch")]),
    ("stack_read_observable", "out_of_range.sby", "stack_read", "step",
     [("node_stack.sv", "stack_free.patch"), ("engine_control.sv", "stack_read_observable.patch")]),
    ("read_list_observable", "out_of_range.sby", "read_list", "proof",
     [("engine_control.sv", "read_list_observable.patch")]),
    ("list_read_observable", "out_of_range.sby", "list_read", "step",
     [("bvh_engine.sv", "list_free.patch"), ("bvh_engine.sv", "list_read_observable.patch")]),
]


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


def failure(log):
    """Place and step of the last failed assertion, or None. The step is empty when only the
    induction failed, because only a run from reset gives a counterexample."""
    matches = re.findall(r"failed assertion (\S+) at ?(\S*)(?: step (\d+))?", log)
    if not matches:
        return None
    name, place, step = matches[-1]

    # The assertion of a comparison has no source line, and its step stands in the BMC lines
    if not place:
        place = "the comparison of the two copies" if "miter" in name else name
    if not step:
        lines = log.splitlines()
        for index, line in enumerate(lines):
            if "BMC failed!" in line:
                steps = re.findall(r"Checking assertions in step (\d+)", "\n".join(lines[:index]))
                step = steps[-1] if steps else ""
    return place, step


def judge(log, code, expected, job, task):
    """(ok, detail) of one finished sby run."""
    done = re.findall(r"DONE \((\w+), rc=(\d+)\)", log)
    if not done:
        errors = [line.strip() for line in log.splitlines() if "ERROR" in line]
        return False, f"no result from sby (exit {code}){': ' + errors[-1] if errors else ''}"
    status = done[-1][0]
    failed = failure(log)
    depth = option(job, task, "depth")

    if expected == "counterexample":
        if status == "FAIL" and code == 2 and failed and failed[1]:
            return True, f"counterexample as expected at step {failed[1]} ({failed[0]}), bmc depth {depth}"
        return False, f"expected a counterexample, sby says {status} (exit {code})"

    if status != "PASS" or code != 0:
        where = f", failed assertion at {failed[0]}" + (f" step {failed[1]}" if failed[1] else "") if failed else ""
        return False, f"sby says {status} (exit {code}){where}"

    if expected == "step":
        if re.search(r"basecase: ##\s+\S+\s+Checking assertions in step 0\.\.", log):
            return True, "one step from every state that both copies share"
        return False, "sby passed but the log shows no check of step 0"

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


def rejected(log, code, ok, detail):
    """(ok, detail) of a bad input, which the check must fail with a counterexample from reset"""
    failed = failure(log)
    if not ok and code == 2 and failed and failed[1]:
        return True, f"rejected with a counterexample at step {failed[1]} ({failed[0]})"
    return False, f"not rejected ({detail})"


def main():
    parser = argparse.ArgumentParser(description=__doc__)
    parser.add_argument("names", nargs="*", help="proofs to run (all by default)")
    parser.add_argument("--out", default="build/formal", help="build folder")
    parser.add_argument("--timeout", type=int, default=900, help="seconds per sby task")
    parser.add_argument("--bad-input", action="store_true",
                        help="run the checks on the bad inputs instead, each of which must be rejected")
    args = parser.parse_args()

    # Pick the proofs
    table = BAD_INPUTS if args.bad_input else PROOFS
    known = {proof[0]: proof for proof in table}
    unknown = [name for name in args.names if name not in known]
    if unknown:
        sys.exit(f"unknown name {', '.join(unknown)} (known: {', '.join(known)})")
    proofs = [known[name] for name in args.names] if args.names else table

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
            if args.bad_input:
                ok, detail = rejected(log, code, ok, detail)
        results.append((name, ok, detail, seconds))
        progress(f"{name}: {'PASS' if ok else 'FAIL'} in {seconds:.0f} s, log {folder / 'sby.log'}")

    # Report one line per proof
    for name, ok, detail, seconds in results:
        print(f"{'PASS' if ok else 'FAIL'} formal_{name}: {detail}, {seconds:.0f} s", flush=True)
    failed = [result[0] for result in results if not result[1]]
    verdict = "BAD INPUTS" if args.bad_input else "FORMAL"
    if not results:
        print(f"{verdict} FAIL: nothing ran", flush=True)
        return 1
    if failed:
        print(f"{verdict} FAIL: {len(failed)} of {len(results)} ({', '.join(failed)})", flush=True)
        return 1
    print(f"{verdict} PASS: {len(results)} of {len(results)}", flush=True)
    return 0


if __name__ == "__main__":
    sys.exit(main())
