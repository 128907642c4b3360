#!/usr/bin/env python3
"""Figures that sign-off does not measure"""

import argparse
import os
import re
import sys
from pathlib import Path

sys.path.insert(0, str(Path(__file__).resolve().parent))
import spares  # noqa: E402
from clock_schedule import ScheduleError, check as check_schedule, read_schedule  # noqa: E402
from cell_models import build_models  # noqa: E402
from checklib import (Checker, CheckFailed, design_files, main_wrapper, need_file, progress, run_tool,  # noqa: E402
                      stimulus_beats)

# Targets of the requirements and the specification
SLVT_LIMIT = 0.25
LOAD_LATENCY_LIMIT = 6
LOAD_LATENCY_PLANNED = 4
ENGINE_COPIES = 4
CHANNEL_LIMIT = 1.0
TOP_SPREAD_LIMIT_PS = 40.0
TOP_SPREAD_AIM_PS = 35.0
PORT_REGISTER_SHARE = 0.05
LINK_LAG_LIMIT_PS = 10.0
ENGINE_SPREAD_AIM_PS = 30.0
ENGINE_LINK_LAG_LIMIT_PS = 30.0
ENGINE_SRAM_LEAD_LIMIT_PS = 80.0
ENGINE_DATA_LEAD_LIMIT_PS = 40.0
LINK_CAPTURE_LEAD_MIN_PS = 10.0
SPARE_BOUND_TOLERANCE_PS = 2.0
TOP_SRAM_LEAD_LIMIT_PS = 100.0
LEVEL_SCRIPT = Path(__file__).resolve().parent / "level_figures.tcl"

# Clock groups that are balanced against each other, with neither a lead nor a lag, and so
# the only groups that may clock a spare flop
BALANCED_GROUPS = {
    "bvh_engine": re.compile(r"west|east|channel\d+"),
    "bvh_builder": re.compile(r"west|east|channel (west|east)"),
}


def level_figures(args, level, layout, lefs, libraries, sdc, spef, out):
    """Area, cells and clock figures of one level from the timer."""
    table = out / f"{level}_figures.txt"
    table.unlink(missing_ok=True)
    os.environ.update({
        "FIGURES_LEFS": " ".join(lefs),
        "FIGURES_LIBS": " ".join(libraries),
        "FIGURES_LAYOUT": str(Path(layout).resolve()),
        "FIGURES_OUT": str(table.resolve()),
        "FIGURES_CLOCK": "clk",
        "FIGURES_SDC": str(Path(sdc).resolve()),
        "FIGURES_SPEF": str(Path(spef).resolve()) if spef else "",
        "FIGURES_RC": args.rc,
        "FIGURES_RCX": args.rcx,
    })
    progress(f"reading the layout of {level} from {layout}")
    code, _ = run_tool([args.timer, str(LEVEL_SCRIPT), str((out / f"{level}_figures.timer.log").resolve()),
                        str(args.threads)], out / f"{level}_figures.log", args.timeout)
    if code != 0:
        raise CheckFailed(f"the timer exited with {code} on {layout}; see {out / f'{level}_figures.log'}")
    text = need_file(table, "figure table").read_text()
    figures = {}
    for line in text.split("BEGIN")[0].splitlines():
        key, _, value = line.partition(" ")
        figures[key] = value
    for name in ("skew", "latency", "spares"):
        section = re.search(rf"^BEGIN {name}\n(.*?)^END {name}", text, re.M | re.S)
        figures[name] = section[1] if section else None
    for key in ("core_area_um2", "cell_area_um2", "macro_area_um2", "cells", "cells_SL", "clock_port_sinks",
                "spare_flops"):
        if not re.fullmatch(r"-?\d+(\.\d+)?", figures.get(key, "")):
            raise CheckFailed(f"{table}: no figure {key}")
    return figures


def clock_figures(checker, level, figures):
    """Insertion delay and skew from the timer's reports, or no tree yet."""
    if figures["latency"] is None:
        print(f"FIGURE {level}_clock no tree yet ({figures['clock_port_sinks']} sinks on the clock port net)")
        return
    rise = re.search(r"rise -> rise\n.*?^\s*(-?[\d.]+)\s+(-?[\d.]+) latency\n\s*(-?[\d.]+) skew", figures["latency"],
                     re.M | re.S)
    setup = re.search(r"^\s*(-?[\d.]+) setup skew", figures["skew"] or "", re.M)
    if not rise or not setup:
        raise CheckFailed(f"the clock reports of {level} can't be read")
    parasitics = figures.get("parasitics", "unknown").replace("_", " ")
    print(f"FIGURE {level}_insertion_delay_ps {rise[1]} to {rise[2]} (parasitics {parasitics}, slow corner)")
    print(f"FIGURE {level}_clock_skew_ps {rise[3]} between sinks, {setup[1]} setup skew with uncertainty and CRPR")


def read_spare_clocks(path):
    """Leaf, group and arrival at SS and FF of each spare flop from the flow's clock report."""
    flops = {}
    lines = need_file(path, "spare clock report").read_text().splitlines()
    if not lines or lines[0].split() != ["flop", "leaf", "group", "slow", "fast"]:
        raise CheckFailed(f"{path} has no spare flop table")
    for number, line in enumerate(lines[1:], 2):
        fields = line.split()
        if len(fields) != 5 or not all(re.fullmatch(r"-?[\d.]+|-", value) for value in fields[3:]):
            raise CheckFailed(f"{path} line {number} can't be read: {line!r}")
        flops[fields[0]] = tuple(fields[1:])
    return flops


def root_group(root):
    """Clock group of a root buffer, named as the flow names it (clock_root_KIND_REST)."""
    found = re.fullmatch(r"clock_root_([a-z0-9]+)(?:_(.*))?", root)
    return " ".join(part for part in found.groups() if part) if found else None


def spare_clock_figures(checker, level, figures, groups_path, spare_clocks, required):
    """Each spare flop of a level with its clock leaf, against the balanced groups."""
    rows = [line.split() for line in (figures["spares"] or "").splitlines() if line.strip()]
    if figures["spares"] is None or len(rows) != int(figures["spare_flops"]) or any(len(row) != 8 for row in rows):
        raise CheckFailed(f"the spare flop list of {level} can't be read")
    groups = read_clock_groups(groups_path)
    clocks = read_spare_clocks(spare_clocks) if spare_clocks else {}
    tree = figures["latency"] is not None
    problems = []
    for name, cell, leaf, leaf_cell, gates, end, root, arrival in rows:
        group = root_group(root) if end == "root" else None
        bounds = groups.get(((group or "").replace(" ", "_") if level == "bvh_engine" else group, "slow"))
        fast = clocks.get(name, (None, None, None, "-"))[3]
        print(f"FIGURE {level}_spare_flop {name} ({cell}): leaf {leaf} ({leaf_cell}), "
              + (f"group {group}" if group else f"clock way ends at {end} {root}")
              + (f", behind clock gate {gates}" if gates != "-" else "")
              + (f", {arrival} ps at SS" if arrival != "-" else ", no arrival at SS")
              + (f", {fast} ps at FF" if spare_clocks else ", FF not read")
              + (f" (group {bounds[2]:.1f} to {bounds[3]:.1f} ps at SS in the flow's report)" if bounds else ""))

        # A spare flop needs a clock, from a leaf of a balanced group with no gate on the way
        _, role, broken = spares.judge(name, cell)
        if broken or role != spares.FLOP_ROLE:
            problems.append(f"{name} is off the naming rule ({broken or 'not the flop role'})")
        if gates != "-":
            problems.append(f"{name} is behind clock gate {gates}")
        if not tree:
            if end != "port" or root != "clk":
                problems.append(f"{name} is not on the clock port's net before the tree ({end} {root})")
        elif end != "root":
            problems.append(f"{name} has no clock from a group root ({end} {root})")
        elif not BALANCED_GROUPS[level].fullmatch(group or ""):
            problems.append(f"{name} is clocked by group {group}, which leads or lags on purpose")
        elif arrival == "-":
            problems.append(f"{name} has no clock arrival at SS")
        elif not bounds:
            problems.append(f"{name} is in group {group}, which {groups_path} lacks")
        elif not bounds[2] - SPARE_BOUND_TOLERANCE_PS <= float(arrival) <= bounds[3] + SPARE_BOUND_TOLERANCE_PS:
            # The spread and the group bounds come from the flow's report, so each spare flop
            # must fall inside its group there, or that report was written without it
            problems.append(f"{name} at {arrival} ps lies outside its group's {bounds[2]:.1f} to {bounds[3]:.1f} ps "
                            f"in {groups_path}")
        if spare_clocks:
            if name not in clocks:
                problems.append(f"{name} is missing from {spare_clocks}")
            elif clocks[name][0] != leaf or clocks[name][3] == "-":
                problems.append(f"{name} reads leaf {clocks[name][0]} and FF arrival {clocks[name][3]} in "
                                f"{spare_clocks}, against leaf {leaf} here")
    if spare_clocks and set(clocks) - {row[0] for row in rows}:
        problems.append(f"{spare_clocks} lists flops that the layout has not: "
                        f"{', '.join(sorted(set(clocks) - {row[0] for row in rows})[:3])}")
    if not rows and required:
        problems.append("release 1.2 asks for spare flops at every level")
    if not rows:
        detail = "no spare flop in this level" + (" (--spares optional reads a layout from before release 1.2)"
                                                  if required else ", which --spares optional allows")
    else:
        detail = (f"{len(rows)} spare flops, each to be clocked from a leaf of a balanced group with no clock gate"
                  + ("" if tree else ", or before the tree from the clock port's net"))
    checker.item(f"{level}_spare_clocks", not problems,
                 detail + (f"; {'; '.join(problems[:5])}" + (" ..." if len(problems) > 5 else "") if problems else ""))


def channel_figures(checker, path):
    """Per-layer usage at the worst cut of each channel of the top's global route."""
    text = need_file(path, "channel report").read_text()
    worst = None
    section = None
    for number, line in enumerate(text.splitlines(), 1):
        if not line.strip():
            continue
        header = re.fullmatch(r"(.+?): worst cut at ([xy]) = ([\d.]+) um, (\d+) nets", line.strip())
        if header:
            section = header[1]
            print(f"FIGURE channel {section}: cut at {header[2]} = {header[3]} um, {header[4]} nets")
            continue
        if re.fullmatch(r"layer\s+nets\s+tracks\s+usage", line.strip()):
            continue
        row = re.fullmatch(r"(M\d+)\s+(\d+)\s+(\d+)\s+(\d+)%", line.strip())
        if not row or section is None:
            raise CheckFailed(f"{path} line {number} can't be read: {line.strip()[:60]}")
        usage = int(row[4]) / 100
        print(f"FIGURE channel {section}: {row[1]} {row[2]} nets on {row[3]} tracks, {row[4]}%")
        if worst is None or usage > worst[0]:
            worst = (usage, section, row[1])
    if worst is None:
        raise CheckFailed(f"{path} holds no channel")
    checker.item("channel_usage", worst[0] <= CHANNEL_LIMIT,
                 f"worst layer usage {worst[0]:.0%} on {worst[2]} in the {worst[1]}, at most {CHANNEL_LIMIT:.0%}")


def loop_figures(checker, path):
    """Worst slack of the partition loop, from a partition writer register to a list SRAM."""
    text = need_file(path, "SRAM address path report").read_text()
    paths = re.findall(r"^Startpoint: (\S+).*?^Endpoint: (\S+).*?^\s*(-?[\d.]+)\s+slack", text, re.M | re.S)
    if not paths:
        raise CheckFailed(f"{path} holds no path")
    loop = [(float(slack), start, end) for start, end, slack in paths
            if start.startswith("u_writer_") and end.startswith("u_list_")]
    if not loop:
        raise CheckFailed(f"{path} holds no path from a partition writer to a list SRAM")
    slack, start, end = min(loop)
    for value, begin, finish in sorted(loop):
        print(f"FIGURE loop_slack_ps {value:.1f} from {begin} to {finish}")
    checker.item("partition_loop_slack", slack >= 0, f"worst {slack:.1f} ps from {start} to {end}, "
                 f"{len(loop)} list SRAMs")


def latency_bench(beats, engines, cycles):
    """Testbench that times each entry from its staging read to its list SRAM write."""
    lines = [
        "// Load latency testbench",
        "`timescale 1ns/1ps",
        "module load_latency_tb;",
        "  import bvh_pkg::*;",
        f"  localparam int BEATS = {len(beats)};",
        f"  localparam int CYCLES = {cycles};",
        "  logic clk;",
        "  logic rst_n;",
        "  logic task_valid;",
        "  logic task_ready;",
        "  logic [TASK_W-1:0] task_data;",
        "  logic task_config;",
        "  logic task_last;",
        "  logic node_valid;",
        "  logic [NODE_W-1:0] node_data;",
        "  logic [SCAN_CHAINS-1:0] scan_out;",
        "  logic [TASK_W+1:0] beat [BEATS];",
        "  int next_beat;",
        "  int edges;",
        "  bit read_pending [3];",
        "  int read_edge [3];",
        "  int read_at [3][logic [127:0]];",
        f"  int count [{len(engines)}];",
        f"  int shortest [{len(engines)}];",
        f"  int longest [{len(engines)}];",
        "",
        "  bvh_builder dut (",
        "    .clk         (clk),",
        "    .rst_n       (rst_n),",
        "    .task_valid  (task_valid),",
        "    .task_ready  (task_ready),",
        "    .task_data   (task_data),",
        "    .task_config (task_config),",
        "    .task_last   (task_last),",
        "    .node_valid  (node_valid),",
        "    .node_ready  (1'b1),",
        "    .node_data   (node_data),",
        "    .scan_en     (1'b0),",
        "    .scan_in     ('0),",
        "    .scan_out    (scan_out)",
        "  );",
        "",
        "  // Note each entry read from staging, by the edge at which staging took the address",
        "  task automatic staging(input int axis, input logic enable, input logic write, input logic [127:0] data);",
        "    if (read_pending[axis])",
        "      read_at[axis][data] = read_edge[axis];",
        "    read_pending[axis] = enable === 1'b1 && write === 1'b0;",
        "    read_edge[axis] = edges;",
        "  endtask",
        "",
        "  // Time each list SRAM write of an entry that staging read. The same entry stands in",
        "  // every axis list, so the reads and writes of each axis are paired apart.",
        "  task automatic list_write(input int engine, input int axis, input logic enable, input logic write,",
        "                            input logic [127:0] data);",
        "    int latency;",
        "    if (enable === 1'b1 && write === 1'b1 && read_at[axis].exists(data)) begin",
        "      latency = edges - read_at[axis][data];",
        "      read_at[axis].delete(data);",
        "      count[engine]++;",
        "      if (latency < shortest[engine])",
        "        shortest[engine] = latency;",
        "      if (latency > longest[engine])",
        "        longest[engine] = latency;",
        "    end",
        "  endtask",
        "",
        "  always @(posedge clk) begin",
        "    edges++;",
    ]
    for axis, name in enumerate("xyz"):
        macro = f"dut.u_staging.u_sram_{name}.u_macro"
        lines.append(f"    staging({axis}, {macro}.ce_in, {macro}.we_in, {macro}.rd_out);")
    for index, engine in enumerate(engines):
        for axis, name in enumerate("xyz"):
            for bank in "01":
                macro = f"dut.{engine}.u_list_{name}{bank}.u_macro"
                lines.append(f"    list_write({index}, {axis}, {macro}.ce_in, {macro}.we_in, {macro}.wd_in);")
    lines += [
        "    if (task_valid === 1'b1 && task_ready === 1'b1 && rst_n === 1'b1)",
        "      next_beat <= next_beat + 1;",
        "  end",
        "",
        "  always @(negedge clk) begin",
        "    task_valid = rst_n === 1'b1 && next_beat < BEATS;",
        "    {task_config, task_last, task_data} = beat[next_beat < BEATS ? next_beat : BEATS - 1];",
        "  end",
        "",
        "  initial begin",
    ]
    for index, (config, last, data) in enumerate(beats):
        lines.append(f"    beat[{index}] = {{1'b{config}, 1'b{last}, 384'h{data}}};")
    lines += [
        "    next_beat = 0;",
        "    edges = 0;",
        "    for (int axis = 0; axis < 3; axis++)",
        "      read_pending[axis] = 1'b0;",
        f"    for (int engine = 0; engine < {len(engines)}; engine++) begin",
        "      count[engine] = 0;",
        "      shortest[engine] = 1000000;",
        "      longest[engine] = -1;",
        "    end",
        "    clk = 1'b0;",
        "    rst_n = 1'b0;",
        "    task_valid = 1'b0;",
        "    repeat (8) begin",
        "      #5 clk = 1'b1;",
        "      #5 clk = 1'b0;",
        "    end",
        "    rst_n = 1'b1;",
        "    for (int cycle = 1; cycle <= CYCLES; cycle++) begin",
        "      #5 clk = 1'b1;",
        "      #5 clk = 1'b0;",
        "      if (cycle % 2000 == 0)",
        "        $display(\"ran %0d of %0d cycles, %0d beats taken\", cycle, CYCLES, next_beat);",
        "    end",
    ]
    for index, engine in enumerate(engines):
        lines.append(f"    $display(\"LATENCY {engine} entries %0d shortest %0d longest %0d\", "
                     f"count[{index}], shortest[{index}], longest[{index}]);")
    lines += [
        "    $display(\"LATENCY DONE\");",
        "    $finish;",
        "  end",
        "endmodule",
        "",
    ]
    return "\n".join(lines)


def load_latency(args, checker, out):
    """Load latency in cycles on every engine, from an RTL simulation of whole tasks."""
    top, files = design_files(args.design)
    engines = re.findall(r"^\s*bvh_engine\s+(\w+)\s*\(", files[-1].read_text(), re.M)
    if not engines:
        raise CheckFailed(f"{files[-1]} holds no bvh_engine instance")
    instantiated = set()
    for path in files:
        instantiated |= set(re.findall(r"^\s*([A-Za-z]\w*_ASAP7_\w+|fakeram\w+)\s+\w+\s*\(", path.read_text(), re.M))
    models = build_models(args.model_lib, out / "models", instantiated)
    beats = stimulus_beats(args.stimulus, args.beats)
    bench = out / "load_latency_tb.sv"
    bench.write_text(latency_bench(beats, engines, args.cycles))
    file_list = out / "files.f"
    file_list.write_text("\n".join(str(Path(path).resolve()) for path in [models, *files, bench]) + "\n")
    progress(f"simulating the load of {len(beats)} beats from {args.stimulus} on {len(engines)} engines")
    code, log = run_tool([args.simulator, "load_latency_tb", str(file_list.resolve()), str(args.threads)],
                         out / "load_latency.log", args.timeout)
    if code != 0 or "LATENCY DONE" not in log:
        raise CheckFailed(f"the load latency simulation failed (exit {code}); see {out / 'load_latency.log'}")
    results = {match[1]: (int(match[2]), int(match[3]), int(match[4])) for match in
               re.finditer(r"^LATENCY (\w+) entries (\d+) shortest (-?\d+) longest (-?\d+)", log, re.M)}
    latencies = set()
    for engine in engines:
        if engine not in results or results[engine][0] == 0:
            raise CheckFailed(f"no entry reached a list SRAM of {engine} in the simulation")
        count, shortest, longest = results[engine]
        print(f"FIGURE load_latency_cycles {engine} {shortest} to {longest} over {count} entries")
        latencies |= {shortest, longest}
    checker.item("load_latency", max(latencies) <= LOAD_LATENCY_LIMIT and len(latencies) == 1,
                 f"{'/'.join(str(value) for value in sorted(latencies))} cycles from the staging read to the list "
                 f"SRAM write on every engine (planned {LOAD_LATENCY_PLANNED}, at most {LOAD_LATENCY_LIMIT}, "
                 f"the same for every engine)")


def read_clock_groups(path, group_column=False):
    """Count, mean, earliest and latest arrival of each clock group by group and corner, and with
    group_column the group that each row's clock gate sits in."""
    groups = {}
    lines = need_file(path, "clock group report").read_text().splitlines()
    head = ["gate", "corner"] if group_column else ["group", "corner"]
    if not lines or lines[0].split()[:2] != head:
        raise CheckFailed(f"{path} has no clock {head[0]} table")
    for number, line in enumerate(lines[1:], 2):
        fields = line.split()
        extra = fields[-1:] if group_column else []
        if group_column:
            fields = fields[:-1]
        if len(fields) < 6 or fields[-5] not in ("slow", "fast"):
            raise CheckFailed(f"{path} line {number} can't be read: {line!r}")
        name = " ".join(fields[:-5])
        corner = fields[-5]
        count, mean, earliest, latest = int(fields[-4]), *(float(value) for value in fields[-3:])
        groups[(name, corner)] = (count, mean, earliest, latest, *extra)
    return groups


def engine_clock_figures(checker, path):
    """Mean and spread of the engine's clock groups at SS and FF from the flow's clock report."""
    groups = read_clock_groups(path)
    for corner in ("slow", "fast"):
        for (name, at), (count, mean, earliest, latest) in sorted(groups.items()):
            if at == corner:
                print(f"FIGURE bvh_engine_clock_group {corner} {name}: {count} sinks, mean {mean:.1f} ps, "
                      f"{earliest:.1f} to {latest:.1f} ps")
    for corner in ("slow", "fast"):
        if ("engine", corner) not in groups or ("link", corner) not in groups:
            raise CheckFailed(f"{path} has no engine or link group at the {corner} corner")

    # The engine's registers outside the link group, which lags on purpose, and the SRAMs and the
    # registers on their data path, which lead on purpose, each against the other registers
    for corner in ("slow", "fast"):
        others = [values for (name, at), values in groups.items()
                  if at == corner and name not in ("engine", "link", "srams") and not name.startswith("data")]
        if not others:
            raise CheckFailed(f"{path} has no register groups at the {corner} corner")
        spread = max(values[3] for values in others) - min(values[2] for values in others)
        own_mean = sum(count * mean for count, mean, _, _ in others) / sum(count for count, _, _, _ in others)
        if corner == "slow":
            checker.item("engine_clock_spread", spread <= ENGINE_SPREAD_AIM_PS,
                         f"the engine's registers outside the link group arrive over {spread:.1f} ps at SS, "
                         f"aim at most {ENGINE_SPREAD_AIM_PS:.0f}")
        else:
            print(f"FIGURE bvh_engine_clock_spread_fast {spread:.1f} ps outside the link group")
        lag = groups[("link", corner)][1] - own_mean
        checker.item(f"engine_link_lag_{corner}", 0.0 <= lag <= ENGINE_LINK_LAG_LIMIT_PS,
                     f"the engine's link registers arrive {lag:+.1f} ps after its other registers at "
                     f"{corner}, from 0 to {ENGINE_LINK_LAG_LIMIT_PS:.0f} ps")
        if ("srams", corner) not in groups:
            raise CheckFailed(f"{path} has no SRAM group at the {corner} corner")
        lead = own_mean - groups[("srams", corner)][1]
        checker.item(f"engine_sram_lead_{corner}", 0.0 <= lead <= ENGINE_SRAM_LEAD_LIMIT_PS,
                     f"the engine's SRAMs are clocked {lead:.1f} ps ahead of its registers at {corner}, "
                     f"from 0 to {ENGINE_SRAM_LEAD_LIMIT_PS:.0f} ps")
        data = [(name, values) for (name, at), values in groups.items() if at == corner and name.startswith("data")]
        if not data:
            raise CheckFailed(f"{path} has no data path group at the {corner} corner")
        for name, (count, mean, earliest, latest) in sorted(data):
            lead = own_mean - mean
            checker.item(f"engine_{name.replace(' ', '_')}_lead_{corner}", 0.0 <= lead <= ENGINE_DATA_LEAD_LIMIT_PS,
                         f"the engine's group {name} is clocked {lead:.1f} ps ahead of its registers at {corner}, "
                         f"from 0 to {ENGINE_DATA_LEAD_LIMIT_PS:.0f} ps")


def clock_group_figures(checker, path, periods):
    """Mean and spread of the top's clock groups at SS and FF from the flow's clock report."""
    groups = read_clock_groups(path)
    for corner in ("slow", "fast"):
        for (name, at), (count, mean, earliest, latest) in sorted(groups.items()):
            if at == corner:
                print(f"FIGURE bvh_builder_clock_group {corner} {name}: {count} sinks, mean {mean:.1f} ps, "
                      f"{earliest:.1f} to {latest:.1f} ps")

    # The top's own groups, without the link capture registers, the task group and the SRAMs,
    # which are clocked early on purpose
    early = ("link ", "engines ", "engine ", "earliest ", "top, all", "task", "srams ", "credit ")
    means = {}
    for corner in ("slow", "fast"):
        own = [values for (name, at), values in groups.items()
               if at == corner and not name.startswith(early)]
        if not own:
            raise CheckFailed(f"{path} has no groups of the top at the {corner} corner")
        means[corner] = sum(values[0] * values[1] for values in own) / sum(values[0] for values in own)
        spread = max(values[3] for values in own) - min(values[2] for values in own)
        if corner == "slow":
            checker.item("top_clock_spread", spread <= TOP_SPREAD_LIMIT_PS,
                         f"the top's registers and SRAMs outside the link groups arrive over {spread:.1f} ps at SS, "
                         f"at most {TOP_SPREAD_LIMIT_PS:.0f}")
        checker.item(f"top_clock_spread_aim_{corner}", spread <= TOP_SPREAD_AIM_PS,
                     f"the top's registers outside the early groups arrive over {spread:.1f} ps at {corner}, "
                     f"aim at most {TOP_SPREAD_AIM_PS:.0f}")

    mean = means["slow"]

    # The SRAMs ahead of the registers that write them
    for name in ("srams west", "srams east"):
        if (name, "slow") not in groups:
            raise CheckFailed(f"{path} has no group {name} at the slow corner")
        count, group_mean, earliest, latest = groups[(name, "slow")]
        lead = mean - group_mean
        checker.item(f"top_{name.replace(' ', '_')}_lead", 0.0 <= lead and mean - earliest <= TOP_SRAM_LEAD_LIMIT_PS,
                     f"group {name} of the top is clocked {lead:.1f} ps ahead of the top's mean of {mean:.1f} ps "
                     f"at SS, its earliest sink {mean - earliest:.1f} ps ahead, at most {TOP_SRAM_LEAD_LIMIT_PS:.0f}")

    # Sign-off holds every register on a port path within a share of the period of the mean at
    # every corner, so each group's earliest and latest sink are judged at each grade
    engines = sorted({name.split()[1] for name, _ in groups if name.startswith("link ")})
    if not engines:
        raise CheckFailed(f"{path} has no link capture groups")
    for corner in ("slow", "fast"):
        if ("task", corner) not in groups:
            raise CheckFailed(f"{path} has no task group at the {corner} corner")
        for engine in engines:
            if (f"link {engine}", corner) not in groups:
                raise CheckFailed(f"{path} has no link group of {engine} at the {corner} corner")
    for corner in ("slow", "fast"):
        for name in ("task", *(f"link {engine}" for engine in engines)):
            _, group_mean, earliest, latest = groups[(name, corner)]
            print(f"FIGURE bvh_builder_port_registers_ahead {name} {corner}: mean {means[corner] - group_mean:.1f} ps, "
                  f"earliest sink {means[corner] - earliest:.1f} ps, latest sink {means[corner] - latest:.1f} ps "
                  f"ahead of the top's mean of {means[corner]:.1f} ps")
    for period in periods:
        if not 0.1 <= period <= 100.0:
            raise CheckFailed(f"--period-ns {period:g} is no clock period in ns")
        bound = PORT_REGISTER_SHARE * period * 1000.0
        grade = f"{round(period * 1000.0)}ps"
        rule = f"{bound:.2f} ps ({PORT_REGISTER_SHARE:.0%} of {period:g} ns)"
        task = []
        outside = []
        for corner in ("slow", "fast"):
            _, group_mean, earliest, latest = groups[("task", corner)]
            ahead = means[corner] - earliest
            after = latest - means[corner]
            if means[corner] - group_mean < 0.0:
                task.append(f"mean {group_mean - means[corner]:.1f} ps after at {corner}")
            if ahead > bound:
                task.append(f"earliest sink {ahead:.1f} ps ahead at {corner}")
            if after > bound:
                task.append(f"latest sink {after:.1f} ps after at {corner}")
            for engine in engines:
                _, group_mean, earliest, latest = groups[(f"link {engine}", corner)]
                ahead = means[corner] - earliest
                after = latest - means[corner]
                if ahead > bound:
                    outside.append(f"{engine} earliest sink {ahead:.1f} ps ahead at {corner}")
                if after > LINK_LAG_LIMIT_PS:
                    outside.append(f"{engine} latest sink {after:.1f} ps after at {corner}")
        checker.item(f"top_task_lead_{grade}", not task,
                     f"group task of the top is clocked ahead of the top's mean ({means['slow']:.1f} ps at SS, "
                     f"{means['fast']:.1f} ps at FF), every sink within {rule} of it"
                     + (f"; outside: {', '.join(task)}" if task else ""))
        checker.item(f"link_capture_clock_{grade}", not outside,
                     f"link capture registers of {len(engines)} engines: earliest sink at most {rule} ahead of the "
                     f"top's mean, latest at most {LINK_LAG_LIMIT_PS:.0f} ps after it, at SS and FF"
                     + (f"; outside: {', '.join(outside)}" if outside else ""))

    # The registers that drive the engines' credit inputs no earlier than the engines' registers
    for corner in ("slow", "fast"):
        for side in ("west", "east"):
            if (f"credit {side}", corner) not in groups or (f"engines {side}", corner) not in groups:
                raise CheckFailed(f"{path} has no credit or engine group on the {side} side at the {corner} corner")
            lag = groups[(f"credit {side}", corner)][2] - groups[(f"engines {side}", corner)][1]
            checker.item(f"top_credit_{side}_{corner}", lag >= 0.0,
                         f"the credit registers of the {side} engines arrive from {lag:+.1f} ps after those engines' "
                         f"registers at {corner}, at least 0")

    # Each engine's link capture registers lead that engine's own registers at both corners
    short = []
    for engine in engines:
        for corner in ("slow", "fast"):
            if (f"engine {engine}", corner) not in groups or (f"link {engine}", corner) not in groups:
                raise CheckFailed(f"{path} has no engine or link group of {engine} at the {corner} corner")
            lead = groups[(f"engine {engine}", corner)][1] - groups[(f"link {engine}", corner)][1]
            print(f"FIGURE bvh_builder_link_capture_lead {engine} {corner} {lead:+.1f} ps")
            if lead < LINK_CAPTURE_LEAD_MIN_PS:
                short.append(f"{engine} {lead:+.1f} ps at {corner}")
    checker.item("link_capture_lead", not short,
                 f"link capture registers of {len(engines)} engines lead their engine's registers by at least "
                 f"{LINK_CAPTURE_LEAD_MIN_PS:.0f} ps at SS and FF" + (f"; short: {', '.join(short)}" if short else ""))

def schedule_figures(checker, path, gates_path, schedule_path):
    """Every clock group of the routed top against its target and tolerance in the clock schedule."""
    try:
        rules, link, schedule = read_schedule(schedule_path)
        _, feed, link_leads, failures = check_schedule(rules, link, schedule)
    except ScheduleError as error:
        raise CheckFailed(str(error)) from error
    if failures:
        raise CheckFailed(f"the clock schedule {schedule_path} does not fit: {failures[0]}")
    groups = read_clock_groups(path)
    gates = read_clock_groups(gates_path, group_column=True)
    means = {}
    for corner in ("slow", "fast"):
        own = [values for (name, at), values in groups.items()
               if at == corner and name in ("west", "east", "channel west", "channel east")]
        if not own:
            raise CheckFailed(f"{path} has no strip or channel group at the {corner} corner")
        means[corner] = sum(values[0] * values[1] for values in own) / sum(values[0] for values in own)

    # Leads of the groups ahead of the top's mean, of each engine's link group ahead of that
    # engine, and of each gated tree's registers against the top's mean
    rows = []
    for name, target in schedule.items():
        if name == "gated":
            continue
        members = [name] if name != "engines" else ["engines west", "engines east"]
        if name == "top":
            members = ["west", "east", "channel west", "channel east"]
        for member in members:
            leads = {}
            for corner in ("slow", "fast"):
                if (member, corner) not in groups:
                    raise CheckFailed(f"{path} has no group {member} at the {corner} corner")
                leads[corner] = means[corner] - groups[(member, corner)][1]
            rows.append((member, leads, target, target["tolerance_ps"]))
    engines = sorted({name.split()[1] for name, _ in groups if name.startswith("link ")})
    if not engines:
        raise CheckFailed(f"{path} has no link capture groups")
    for engine in engines:
        leads = {}
        for corner in ("slow", "fast"):
            for name in (f"engine {engine}", f"link {engine}"):
                if (name, corner) not in groups:
                    raise CheckFailed(f"{path} has no group {name} at the {corner} corner")
            leads[corner] = groups[(f"engine {engine}", corner)][1] - groups[(f"link {engine}", corner)][1]
        rows.append((f"link {engine}", leads, link_leads, link["tolerance_ps"]))
    gated = schedule["gated"]
    if not gates:
        raise CheckFailed(f"{gates_path} lists no clock gate")
    for (name, corner), values in sorted(gates.items()):
        if corner == "slow" and values[4] in ("west", "east", "channel_west", "channel_east"):
            leads = {at: means[at] - gates[(name, at)][1] for at in ("slow", "fast")}
            rows.append((f"gated {name}", leads, gated, gated["tolerance_ps"]))
    outside = []
    for member, leads, target, tolerance in rows:
        for corner in ("slow", "fast"):
            off = leads[corner] - target[corner]
            if not member.startswith("gated "):
                print(f"FIGURE bvh_builder_schedule {member} {corner}: lead {leads[corner]:+.1f} ps, "
                      f"target {target[corner]:+.1f} +- {tolerance:.1f}")
            if abs(off) > tolerance:
                outside.append(f"{member} {off:+.1f} ps off at {corner}")
    gated_offsets = [leads[corner] for member, leads, _, _ in rows if member.startswith("gated ") for corner in leads]
    print(f"FIGURE bvh_builder_schedule gated trees: {sum(1 for member, *_ in rows if member.startswith('gated '))} "
          f"leads from {min(gated_offsets):+.1f} to {max(gated_offsets):+.1f} ps")
    checker.item("clock_schedule", not outside,
                 f"{len(rows)} clock groups of the top within their tolerance of the clock schedule at SS and FF, "
                 f"link groups fed from the {feed}" + (f"; outside: {', '.join(outside[:12])}" +
                 (f" and {len(outside) - 12} more" if len(outside) > 12 else "") if outside else ""))


def main():
    parser = argparse.ArgumentParser(description=__doc__)
    parser.add_argument("--engine-layout", required=True, help="DEF or database of the engine's latest stage")
    parser.add_argument("--top-layout", required=True, help="DEF or database of the top's latest stage")
    parser.add_argument("--engine-spef", help="extracted parasitics of the engine, once routed")
    parser.add_argument("--top-spef", help="extracted parasitics of the top, once routed")
    parser.add_argument("--engine-sdc", default="constraints/bvh_engine.sdc")
    parser.add_argument("--top-sdc", default="constraints/bvh_builder.sdc")
    parser.add_argument("--lef", action="append", default=[], help="technology, cell and SRAM LEF")
    parser.add_argument("--engine-lef", required=True, help="abstract of the engine for the top")
    parser.add_argument("--lib", action="append", default=[], help="slow Liberty of the cells and SRAMs")
    parser.add_argument("--engine-lib", required=True, help="slow timing view of the engine for the top")
    parser.add_argument("--model-lib", action="append", default=[], help="Liberty files for the simulation models")
    parser.add_argument("--rc", required=True, help="layer resistance and capacitance script of the platform")
    parser.add_argument("--rcx", required=True, help="extraction rules of the platform")
    parser.add_argument("--channels", required=True, help="channel report of the top's global route")
    parser.add_argument("--clock-groups", required=True, help="clock group report of the routed top")
    parser.add_argument("--clock-gates", required=True, help="clock gate report of the routed top")
    parser.add_argument("--clock-schedule", default="flow/bvh_builder/clock_schedule.toml")
    parser.add_argument("--engine-clock-groups", required=True, help="clock group report of the routed engine")
    parser.add_argument("--sram-paths", required=True, help="path report of the placed engine to the SRAM addresses")
    parser.add_argument("--spare-clocks", help="spare flop clock report of the routed top, for the FF arrivals")
    parser.add_argument("--engine-spare-clocks", help="spare flop clock report of the routed engine")
    parser.add_argument("--spares", choices=("required", "optional"), default="required",
                        help="whether a level without spare flops fails, optional for layouts before release 1.2")
    parser.add_argument("--period-ns", type=float, action="append", required=True,
                        help="clock period of a grade, once for each grade that the port registers are judged at")
    parser.add_argument("--design", default="designs/bvh_builder.json")
    parser.add_argument("--stimulus", default="tests/cases/workload_stimulus.hex")
    parser.add_argument("--beats", type=int, default=1100)
    parser.add_argument("--cycles", type=int, default=6000)
    parser.add_argument("--simulator", required=True)
    parser.add_argument("--timer", required=True)
    parser.add_argument("--out", required=True)
    parser.add_argument("--threads", type=int, default=4)
    parser.add_argument("--timeout", type=int, default=600)
    parser.add_argument("--pending", default="signoff/pending")
    args = parser.parse_args()
    out = Path(args.out)
    out.mkdir(parents=True, exist_ok=True)
    checker = Checker("figures", args.pending)

    # Channel cut and partition loop from the flow's reports
    channel_figures(checker, args.channels)
    loop_figures(checker, args.sram_paths)
    engine_clock_figures(checker, args.engine_clock_groups)
    clock_group_figures(checker, args.clock_groups, args.period_ns)
    schedule_figures(checker, args.clock_groups, args.clock_gates, args.clock_schedule)

    # Find the layouts and their views before any timing
    for path in (*args.lef, *args.lib, args.engine_lef, args.engine_lib, args.rc, args.rcx, args.engine_layout,
                 args.top_layout):
        need_file(path, "input")
    for path in (args.engine_spef, args.top_spef):
        if path:
            need_file(path, "parasitics")

    # Utilization, threshold flavours and clock of each level
    engine = level_figures(args, "bvh_engine", args.engine_layout, args.lef, args.lib, args.engine_sdc,
                           args.engine_spef, out)
    top = level_figures(args, "bvh_builder", args.top_layout, [*args.lef, args.engine_lef],
                        [*args.lib, args.engine_lib], args.top_sdc, args.top_spef, out)
    for level, figures in (("bvh_engine", engine), ("bvh_builder", top)):
        cells = float(figures["cell_area_um2"])
        macros = float(figures["macro_area_um2"])
        core = float(figures["core_area_um2"])
        print(f"FIGURE {level}_utilization {(cells + macros) / core:.1%} (cells and taps {cells:.0f} um2, "
              f"macros {macros:.0f} um2, core {core:.0f} um2, from {figures['layout']})")
        if level == "bvh_builder":
            print(f"FIGURE {level}_own_utilization {cells / (core - macros):.1%} of the core outside engines and SRAMs")
        print(f"FIGURE {level}_slvt_share {int(figures['cells_SL']) / int(figures['cells']):.1%} "
              f"({figures['cells_SL']} of {figures['cells']} cells; LVT {figures['cells_L']}, RVT {figures['cells_R']})")
        clock_figures(checker, level, figures)
    spare_clock_figures(checker, "bvh_engine", engine, args.engine_clock_groups, args.engine_spare_clocks,
                        args.spares == "required")
    spare_clock_figures(checker, "bvh_builder", top, args.clock_groups, args.spare_clocks, args.spares == "required")
    slvt = int(top["cells_SL"]) + ENGINE_COPIES * int(engine["cells_SL"])
    cells = int(top["cells"]) + ENGINE_COPIES * int(engine["cells"])
    checker.item("slvt_share", slvt / cells <= SLVT_LIMIT,
                 f"{slvt / cells:.1%} of {cells} cells in the top and four engines, at most {SLVT_LIMIT:.0%}")

    # Load latency from the RTL
    load_latency(args, checker, out)
    return checker.verdict("FIGURES")


if __name__ == "__main__":
    main_wrapper(main)
