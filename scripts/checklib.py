"""Shared parts of the own checks"""

import json
import os
import re
import signal
import subprocess
import sys
import time
from pathlib import Path


class CheckFailed(Exception):
    """A check that can't go on, with the reason."""


class Checker:
    """PASS, OPEN or FAIL lines under keys of the form PREFIX_ITEM."""

    def __init__(self, prefix, pending_path="signoff/pending"):
        self.prefix = prefix
        self.pending = read_pending(pending_path)
        self.failed = []
        self.open = []

    def item(self, name, ok, detail):
        key = f"{self.prefix}_{name}"
        if ok:
            print(f"PASS {key}: {detail}", flush=True)
        elif key in self.pending:
            print(f"OPEN {key}: {detail} (listed in signoff/pending)", flush=True)
            self.open.append(key)
        else:
            print(f"FAIL {key}: {detail}", flush=True)
            self.failed.append(key)
        return ok

    def verdict(self, title):
        if self.failed:
            print(f"{title} FAIL: {len(self.failed)} items ({', '.join(self.failed[:5])})", flush=True)
            return 1
        if self.open:
            # As sign-off's own OPEN verdict: all that failed is on the pending list
            print(f"{title} OPEN: {len(self.open)} items listed in signoff/pending ({', '.join(self.open[:5])})",
                  flush=True)
            return 0
        print(f"{title} PASS", flush=True)
        return 0


def read_pending(path):
    keys = set()
    if path and Path(path).exists():
        for line in Path(path).read_text().splitlines():
            line = line.strip()
            if line and not line.startswith("#"):
                keys.add(line.split()[0])
    return keys


def progress(text):
    print(f"[{time.strftime('%H:%M:%S')}] {text}", flush=True)


def need_file(path, what):
    """Path of a file that must exist and not be empty."""
    path = Path(path)
    if not path.is_file():
        raise CheckFailed(f"{what} {path} is missing")
    if path.stat().st_size == 0:
        raise CheckFailed(f"{what} {path} is empty")
    return path


def run_tool(command, log_path, timeout, cwd=None):
    """Run a command into a log with a time limit, and return its exit code and log text.

    The command runs in a session of its own, so that a time-out ends its children too.
    """
    log_path = Path(log_path)
    log_path.parent.mkdir(parents=True, exist_ok=True)
    started = time.time()
    with open(log_path, "w") as log:
        try:
            process = subprocess.Popen(command, stdout=log, stderr=subprocess.STDOUT, cwd=cwd,
                                       start_new_session=True)
        except OSError as error:
            raise CheckFailed(f"can't start {command[0]}: {error}")
        try:
            code = process.wait(timeout=timeout)
        except subprocess.TimeoutExpired:
            os.killpg(process.pid, signal.SIGTERM)
            try:
                process.wait(timeout=10)
            except subprocess.TimeoutExpired:
                os.killpg(process.pid, signal.SIGKILL)
                process.wait()
            raise CheckFailed(f"{command[0]} ran past its time limit of {timeout} s (log {log_path})")
    progress(f"{Path(command[0]).name} finished with exit code {code} after {time.time() - started:.0f} s (log {log_path})")
    return code, log_path.read_text(errors="replace")


def netlist_cells(path):
    """{instance name: master} of every cell instance in a netlist, over all its modules."""
    cells = {}
    keywords = {"module", "input", "output", "inout", "wire", "assign", "endmodule", "reg", "supply0", "supply1"}
    pattern = re.compile(r"^\s*([A-Za-z_][\w$]*)\s+(\\\S+|[A-Za-z_][\w$]*)\s*\(", re.M)
    for match in pattern.finditer(Path(path).read_text()):
        if match[1] in keywords:
            continue
        name = match[2][1:] if match[2].startswith("\\") else match[2]
        cells[name] = match[1]
    return cells


def module_ports(path, module):
    """[(direction, name, width)] of a module's ports in a netlist or RTL file."""
    text = Path(path).read_text()
    start = re.search(rf"^\s*module\s+{re.escape(module)}\b", text, re.M)
    if not start:
        raise CheckFailed(f"{path} has no module {module}")
    end = re.search(r"^\s*endmodule", text[start.end():], re.M)
    body = text[start.end():start.end() + (end.start() if end else len(text))]
    ports = []
    for match in re.finditer(r"^\s*(input|output|inout)\s+(?:wire\s+|logic\s+)?(?:\[(\d+):(\d+)\]\s*)?([A-Za-z_][\w$]*)\s*;",
                             body, re.M):
        width = abs(int(match[2]) - int(match[3])) + 1 if match[2] else 1
        ports.append((match[1], match[4], width))
    if not ports:
        raise CheckFailed(f"{path}: no port declarations found in module {module}")
    return ports


def verilog_name(name):
    """A netlist instance name as a Verilog identifier, escaped where it must be."""
    if re.fullmatch(r"[A-Za-z_][\w$]*", name):
        return name
    return f"\\{name} "


def main_wrapper(main):
    """Run a check's main function and turn a CheckFailed into exit code 1."""
    try:
        code = main()
    except CheckFailed as error:
        print(f"FAIL: {error}", flush=True)
        code = 1
    sys.exit(code)


def design_files(design_json, replacement_dir=None):
    """RTL files of a design, with any file of the same name in replacement_dir taken instead."""
    design = json.loads(need_file(design_json, "design file").read_text())
    files = []
    for name in design["files"]:
        path = Path(name)
        if replacement_dir and (Path(replacement_dir) / path.name).is_file():
            path = Path(replacement_dir) / path.name
        files.append(need_file(path, "RTL file"))
    return design["top"], files


def stimulus_beats(path, limit):
    """Task stream beats (config, last, data as hex) of a testbench stimulus file, at most limit."""
    beats = []
    for number, line in enumerate(need_file(path, "stimulus").read_text().splitlines(), 1):
        line = line.strip()
        if not line or line.startswith("//"):
            continue
        match = re.fullmatch(r"([0-9a-f])_([0-9a-f])_([0-9a-f]+)", line)
        if not match:
            raise CheckFailed(f"{path} line {number} can't be read: {line[:60]}")
        if match[1] == "0":
            flags = int(match[2], 16)
            beats.append((flags >> 1 & 1, flags & 1, match[3]))
            if len(beats) == limit:
                break
    if not beats:
        raise CheckFailed(f"{path} holds no beat")
    return beats
