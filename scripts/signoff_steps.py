#!/usr/bin/env python3
"""Sign-off steps within the machine's memory"""

import argparse
import os
import signal
import subprocess
import sys
import time
import tomllib
from pathlib import Path

GIB = 1 << 30
PAGE = os.sysconf("SC_PAGE_SIZE")


class Step:
    def __init__(self, index, text):
        parts = text.split("|", 2)
        if len(parts) != 3 or not parts[0] or not parts[2]:
            raise SystemExit(f"signoff: FAIL: step '{text}' is not NAME|AFTER|COMMAND")
        self.index = index
        self.name = parts[0].strip()
        self.after = [name.strip() for name in parts[1].split(",") if name.strip()]
        self.command = parts[2].strip()
        self.process = None
        self.log = None
        self.ready_time = None
        self.start = None
        self.end = None
        self.code = None
        self.current = 0
        self.peak = 0
        self.largest_process = 0

    @property
    def done(self):
        return self.code is not None


def progress(text):
    print(f"[{time.strftime('%H:%M:%S')}] signoff: {text}", flush=True)


def meminfo(key):
    with open("/proc/meminfo") as file:
        for line in file:
            if line.startswith(key + ":"):
                return int(line.split()[1]) * 1024
    raise SystemExit(f"signoff: FAIL: /proc/meminfo has no {key}")


def process_table():
    table = {}
    for entry in os.listdir("/proc"):
        if not entry.isdigit():
            continue
        try:
            stat = Path(f"/proc/{entry}/stat").read_text()
            statm = Path(f"/proc/{entry}/statm").read_text()
        except OSError:
            continue
        fields = stat[stat.rfind(")") + 2:].split()
        table[int(entry)] = (int(fields[1]), int(fields[3]), int(statm.split()[1]) * PAGE)
    return table


def high_water_mark(pid):
    try:
        for line in Path(f"/proc/{pid}/status").read_text().splitlines():
            if line.startswith("VmHWM:"):
                return int(line.split()[1]) * 1024
    except OSError:
        pass
    return 0


# Count every process of the step's session and every descendant, so that a child that
# leaves the session or loses its parent is still counted
def tree_members(table, root):
    members = {pid for pid, (_, session, _) in table.items() if session == root or pid == root}
    grown = True
    while grown:
        children = {pid for pid, (parent, _, _) in table.items() if parent in members} - members
        grown = bool(children)
        members |= children
    return members


def sample(running):
    table = process_table()
    for step in running:
        members = tree_members(table, step.process.pid)
        step.current = sum(table[pid][2] for pid in members)
        step.peak = max(step.peak, step.current)
        for pid in members:
            step.largest_process = max(step.largest_process, high_water_mark(pid))


def read_peaks(path):
    if not path:
        return {}, ""
    try:
        data = tomllib.loads(Path(path).read_text())
    except (OSError, tomllib.TOMLDecodeError) as error:
        raise SystemExit(f"signoff: FAIL: peaks file {path} can't be read: {error}")
    peaks = data.get("peaks", {})
    for name, value in peaks.items():
        if not isinstance(value, (int, float)) or value <= 0:
            raise SystemExit(f"signoff: FAIL: {path}: peak of '{name}' is not a positive number of GiB")
    return {name: value * GIB for name, value in peaks.items()}, data.get("run", "")


def gib(value):
    return f"{value / GIB:.1f}"


def minutes(seconds):
    return f"{seconds / 60:.1f}"


def write_report(folder, steps, origin, arguments):
    lines = [f"{'step':32} {'result':8} {'waited min':>10} {'start min':>9} {'run min':>8} {'peak GiB':>9} "
             f"{'largest process GiB':>20}"]
    for step in steps:
        if step.start is None:
            lines.append(f"{step.name:32} {'not run':8}")
            continue
        result = "running" if not step.done else ("passed" if step.code == 0 else f"failed {step.code}")
        end = step.end if step.done else time.time()
        lines.append(f"{step.name:32} {result:8} {minutes(step.start - step.ready_time):>10} "
                     f"{minutes(step.start - origin):>9} {minutes(end - step.start):>8} {gib(step.peak):>9} "
                     f"{gib(step.largest_process):>20}")
    (folder / "report.txt").write_text("\n".join(lines) + "\n")

    # Write the measured peaks in the format that --peaks reads, from the steps that passed
    run = f"commit {arguments.commit or 'unknown'}, THREADS={os.environ.get('THREADS', 'unset')}"
    if arguments.run_note:
        run += f", {arguments.run_note}"
    peaks = ["# Written by scripts/signoff_steps.py from one make signoff run. Peaks are the",
             "# sampled resident memory of each step's process tree in GiB.",
             f"run = \"{run}\"",
             "",
             "[peaks]"]
    peaks += [f"\"{step.name}\" = {step.peak / GIB + 0.05:.1f}" for step in steps if step.code == 0]
    (folder / "peaks.toml").write_text("\n".join(peaks) + "\n")


def main():
    parser = argparse.ArgumentParser(description=__doc__)
    parser.add_argument("steps", nargs="+", metavar="NAME|AFTER|COMMAND",
                        help="step, the names of earlier steps that it reads (comma-separated) and its command")
    parser.add_argument("--peaks", help="TOML file of recorded peaks in GiB, table [peaks] by step name")
    parser.add_argument("--out", default="build/signoff_steps", help="folder of the report and step logs")
    parser.add_argument("--margin-gb", type=float, default=4.0, help="memory left free beyond the peaks, in GiB")
    parser.add_argument("--unrecorded-gb", type=float,
                        help="memory that a step without a recorded peak needs before it starts alone, in GiB "
                             "(default the largest recorded peak)")
    parser.add_argument("--free-gb", type=float,
                        help="test option: memory free for the steps, in GiB, in place of MemAvailable")
    parser.add_argument("--interval", type=float, default=1.0, help="seconds between memory samples")
    parser.add_argument("--run-note", default="", help="words on the run that the peaks file names")
    arguments = parser.parse_args()
    arguments.commit = subprocess.run(["git", "rev-parse", "--short", "HEAD"], capture_output=True,
                                      text=True).stdout.strip()

    steps = [Step(index, text) for index, text in enumerate(arguments.steps)]
    names = {step.name: step for step in steps}
    for step in steps:
        for name in step.after:
            if name not in names or names[name].index >= step.index:
                raise SystemExit(f"signoff: FAIL: step '{step.name}' follows '{name}', which is no earlier step")
    peaks, peaks_run = read_peaks(arguments.peaks)
    unknown = sorted(set(peaks) - set(names))
    if unknown:
        progress(f"note: {arguments.peaks} records {len(unknown)} peaks of no step here: {', '.join(unknown)}")
    margin = arguments.margin_gb * GIB
    folder = Path(arguments.out)
    folder.mkdir(parents=True, exist_ok=True)
    progress(f"{len(steps)} steps, {len([step for step in steps if step.name in peaks])} with a recorded peak"
             + (f" ({peaks_run})" if peaks_run else "") + f", margin {arguments.margin_gb:g} GiB")
    total = arguments.free_gb * GIB if arguments.free_gb is not None else meminfo("MemTotal")

    unrecorded = (arguments.unrecorded_gb * GIB if arguments.unrecorded_gb is not None
                  else max(peaks.values(), default=0))
    origin = time.time()
    last_report = origin
    waiting_note = {}
    running = []

    def start(step, need, free):
        step.log = open(folder / f"{step.index + 1:02d}_{step.name.replace(' ', '_')}.log", "w")
        step.start = time.time()
        step.process = subprocess.Popen(["bash", "-o", "pipefail", "-c", step.command], stdout=step.log,
                                        stderr=subprocess.STDOUT, start_new_session=True)
        running.append(step)
        recorded = f"recorded peak {gib(peaks[step.name])} GiB" if step.name in peaks else "no recorded peak, alone"
        progress(f"{step.name} started ({recorded}, {gib(need)} GiB needed with the running steps, "
                 f"{gib(free)} GiB free, log {step.log.name})")

    try:
        while any(not step.done for step in steps):
            sample(running)

            # Collect finished steps
            for step in list(running):
                if step.process.poll() is None:
                    continue
                step.end = time.time()
                step.code = step.process.returncode
                step.log.close()
                running.remove(step)
                result = "passed" if step.code == 0 else f"FAILED (exit code {step.code})"
                progress(f"{step.name} {result} after {minutes(step.end - step.start)} min, "
                         f"peak {gib(step.peak)} GiB")
                write_report(folder, steps, origin, arguments)

            # Start ready steps in order while their peaks fit
            for step in steps:
                if step.start is not None or not all(names[name].done for name in step.after):
                    continue
                if step.ready_time is None:
                    step.ready_time = time.time()
                if any(other.name not in peaks for other in running):
                    break
                # Count what the running steps hold now as free for them, because their recorded
                # peaks are counted in full
                if arguments.free_gb is not None:
                    free = arguments.free_gb * GIB
                else:
                    free = meminfo("MemAvailable") + sum(other.current for other in running)
                alone = step.name not in peaks
                own = unrecorded if alone else peaks[step.name]
                need = sum(peaks[other.name] for other in running) + own + margin
                if alone and running:
                    reason = "no recorded peak, waits to run alone"
                elif need <= free:
                    start(step, need, free)
                    waiting_note.pop(step.name, None)
                    continue
                elif not running and own + margin > total:
                    progress(f"{step.name}: {gib(own + margin)} GiB can never fit in {gib(total)} GiB, "
                             "so it runs alone")
                    start(step, need, free)
                    continue
                else:
                    reason = f"needs {gib(need)} GiB with the running steps, {gib(free)} GiB free"
                last = waiting_note.get(step.name)
                if last is None or last[0] != reason.split(",")[0] or time.time() - last[1] > 600:
                    progress(f"{step.name} waits: {reason}")
                    waiting_note[step.name] = (reason.split(",")[0], time.time())
                if alone:
                    break

            if running and time.time() - last_report > 60:
                write_report(folder, steps, origin, arguments)
                last_report = time.time()
            time.sleep(arguments.interval)
    except KeyboardInterrupt:
        for step in running:
            os.killpg(step.process.pid, signal.SIGTERM)
        progress("interrupted, running steps stopped")
        write_report(folder, steps, origin, arguments)
        return 130

    write_report(folder, steps, origin, arguments)
    print((folder / "report.txt").read_text(), end="")
    failed = [step for step in steps if step.code != 0]
    for step in steps:
        print(f"signoff: {step.name} {'passed' if step.code == 0 else 'FAILED'}")
    print(f"signoff: {len(failed)} of {len(steps)} steps failed")
    return 1 if failed else 0


if __name__ == "__main__":
    sys.exit(main())
