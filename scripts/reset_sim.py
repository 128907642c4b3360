#!/usr/bin/env python3
"""Four-state reset simulation"""

import argparse
import re
import sys
from pathlib import Path

sys.path.insert(0, str(Path(__file__).resolve().parent))
from cell_models import build_models  # noqa: E402
from checklib import (Checker, CheckFailed, design_files, main_wrapper, module_ports, need_file,  # noqa: E402
                      netlist_cells, progress, run_tool, stimulus_beats)

# The specification's minimum reset length in rising edges
RESET_EDGES = 4
UNKNOWN_EDGES = 2
HALF_PERIOD = 5


def engine_instances(top_file):
    names = re.findall(r"^\s*bvh_engine\s+(\w+)\s*\(", Path(top_file).read_text(), re.M)
    if not names:
        raise CheckFailed(f"{top_file} holds no bvh_engine instance")
    return names


def builder_bench(beats, engines, cycles):
    """Testbench of the builder's RTL with beats on the task stream and a random node_ready."""
    signals = [("task_ready", "task_ready"), ("node_valid", "node_valid"), ("dut.load_valid", "load_valid"),
               ("dut.out_credit", "out_credit")]
    for engine in engines:
        signals += [(f"dut.{engine}.{port}", f"{engine}.{port}") for port in ("done", "out_valid", "out_last")]
    lines = [
        "// Reset testbench of the builder",
        "`timescale 1ns/1ps",
        "module reset_sim_tb;",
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
        "  logic node_ready;",
        "  logic [NODE_W-1:0] node_data;",
        "  logic [SCAN_CHAINS-1:0] scan_out;",
        "  logic [TASK_W+1:0] beat [BEATS];",
        "  logic [15:0] random;",
        "  int taken;",
        "  int words;",
        "  int done_pulses;",
        "  bit checking;",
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
        "    .node_ready  (node_ready),",
        "    .node_data   (node_data),",
        "    .scan_en     (1'b0),",
        "    .scan_in     ('0),",
        "    .scan_out    (scan_out)",
        "  );",
        "",
    ]
    lines += check_block(signals)
    lines += [
        "  // Count transfers and done pulses",
        "  always @(posedge clk) begin",
        "    if (checking && task_valid && task_ready)",
        "      taken++;",
        "    if (checking && node_valid && node_ready)",
        "      words++;",
        f"    if (checking && ({' || '.join(f'dut.{engine}.done' for engine in engines)}))",
        "      done_pulses++;",
        "  end",
        "",
        "  initial begin",
    ]
    for index, (config, last, data) in enumerate(beats):
        lines.append(f"    beat[{index}] = {{1'b{config}, 1'b{last}, 384'h{data}}};")
    lines += [
        "    random = 16'hace1;",
        "    taken = 0;",
        "    words = 0;",
        "    done_pulses = 0;",
        "    checking = 1'b0;",
        "    clk = 1'b0;",
        "    rst_n = 1'bx;",
        "    node_ready = 1'b0;",
        "    task_valid = 1'b0;",
        "    {task_config, task_last, task_data} = beat[0];",
        "  end",
        "",
        "  // Offer the beats with random gaps and drive node_ready at random, from the start",
        "  int next_beat;",
        "  initial next_beat = 0;",
        "  always @(posedge clk)",
        "    if (task_valid === 1'b1 && task_ready === 1'b1 && rst_n === 1'b1)",
        "      next_beat <= next_beat + 1;",
        "  always @(negedge clk) begin",
        "    random = {random[14:0], random[15] ^ random[13] ^ random[12] ^ random[10]};",
        "    node_ready = random[3] | random[7];",
        "    task_valid = next_beat < BEATS && random[5:4] != 2'b00;",
        "    {task_config, task_last, task_data} = beat[next_beat < BEATS ? next_beat : BEATS - 1];",
        "  end",
        "",
    ]
    lines += reset_sequence(cycles, "taken %0d beats, %0d node words, %0d done pulses", "taken, words, done_pulses")
    return "\n".join(lines) + "\n"


def engine_bench(level, ports, cycles):
    """Testbench of an engine netlist at rest, with its inputs held."""
    connections = []
    for direction, name, width in ports:
        if name in ("clk", "rst_n"):
            connections.append(f".{name}({name})")
        elif direction == "input":
            connections.append(f".{name}({width}'b0)")
        else:
            connections.append(f".{name}({name})")
    outputs = [(name, width) for direction, name, width in ports if direction == "output"]
    signals = [(name, name) for name in ("done", "out_valid", "out_last") if name in dict(outputs)]
    if len(signals) != 3:
        raise CheckFailed(f"{level} lacks one of the outputs done, out_valid and out_last")
    lines = [
        "// Reset testbench of the engine",
        "`timescale 1ns/1ps",
        "module reset_sim_tb;",
        f"  localparam int CYCLES = {cycles};",
        "  logic clk;",
        "  logic rst_n;",
        "  int done_pulses;",
        "  bit checking;",
    ]
    lines += [f"  wire [{width - 1}:0] {name};" for name, width in outputs]
    lines += [f"  {level} dut ("] + [",\n".join(f"    {connection}" for connection in connections)] + ["  );", ""]
    lines += check_block(signals)
    lines += [
        "  // Count done pulses",
        "  always @(posedge clk)",
        "    if (checking && done === 1'b1)",
        "      done_pulses++;",
        "",
        "  initial begin",
        "    done_pulses = 0;",
        "    checking = 1'b0;",
        "    clk = 1'b0;",
        "    rst_n = 1'bx;",
        "  end",
        "",
    ]
    lines += reset_sequence(cycles, "%0d done pulses", "done_pulses")
    return "\n".join(lines) + "\n"


def check_block(signals):
    """Check before each rising edge that no control signal is x or z."""
    lines = [
        "  int unknown;",
        "  int edges;",
        "  initial unknown = 0;",
        "  initial edges = 0;",
        "  always @(posedge clk) edges++;",
        f"  always @(posedge clk) #{2 * HALF_PERIOD - 1} if (checking) begin",
    ]
    for expression, name in signals:
        lines += [
            f"    if ($isunknown({expression})) begin",
            "      unknown++;",
            "      if (unknown <= 10)",
            f"        $display(\"UNKNOWN {name} is %b after edge %0d\", {expression}, edges);",
            "    end",
        ]
    lines += ["  end", ""]
    return lines


def reset_sequence(cycles, summary, values):
    """x on rst_n at first, then low for the minimum length, then high."""
    return [
        "  // Clock, with rst_n unknown, then low at exactly the minimum number of edges",
        "  initial begin",
        f"    repeat ({UNKNOWN_EDGES}) begin",
        f"      #{HALF_PERIOD} clk = 1'b1;",
        f"      #{HALF_PERIOD} clk = 1'b0;",
        "    end",
        "    rst_n = 1'b0;",
        f"    repeat ({RESET_EDGES - 1}) begin",
        f"      #{HALF_PERIOD} clk = 1'b1;",
        f"      #{HALF_PERIOD} clk = 1'b0;",
        "    end",
        "",
        "    // Check from the last edge with rst_n low, when every register has seen the reset",
        f"    #{HALF_PERIOD} clk = 1'b1;",
        "    checking = 1'b1;",
        f"    #{HALF_PERIOD} clk = 1'b0;",
        "    rst_n = 1'b1;",
        "    for (int cycle = 1; cycle <= CYCLES; cycle++) begin",
        f"      #{HALF_PERIOD} clk = 1'b1;",
        f"      #{HALF_PERIOD} clk = 1'b0;",
        "      if (cycle % 1000 == 0)",
        "        $display(\"ran %0d of %0d cycles after reset\", cycle, CYCLES);",
        "    end",
        f"    #{2 * HALF_PERIOD};",
        f"    $display(\"RESET DONE {cycles} cycles, %0d unknown samples, {summary}\", unknown, {values});",
        "    $finish;",
        "  end",
        "endmodule",
    ]


def main():
    parser = argparse.ArgumentParser(description=__doc__)
    parser.add_argument("--design", help="design file of the builder (RTL run)")
    parser.add_argument("--rtl-replacement", help="folder whose files replace the RTL files of the same name")
    parser.add_argument("--stimulus", help="testbench stimulus whose beats feed the task stream (RTL run)")
    parser.add_argument("--beats", type=int, default=120)
    parser.add_argument("--level", help="level of the netlist (netlist run)")
    parser.add_argument("--netlist", help="layout netlist (netlist run)")
    parser.add_argument("--lib", action="append", default=[], help="Liberty files of the cells and SRAMs")
    parser.add_argument("--cycles", type=int, default=4000)
    parser.add_argument("--simulator", required=True, help="simulator wrapper: TOP FILE_LIST THREADS")
    parser.add_argument("--out", required=True)
    parser.add_argument("--threads", type=int, default=4)
    parser.add_argument("--timeout", type=int, default=600)
    parser.add_argument("--pending", default="signoff/pending")
    args = parser.parse_args()
    out = Path(args.out)
    out.mkdir(parents=True, exist_ok=True)
    for library in args.lib:
        need_file(library, "Liberty")

    # Collect the design and write the bench
    if args.netlist:
        if not args.level:
            raise CheckFailed("a netlist run needs --level")
        progress(f"reset simulation of the {args.level} netlist {args.netlist}")
        cells = netlist_cells(need_file(args.netlist, "netlist"))
        models = build_models(args.lib, out / "models", set(cells.values()))
        bench_text = engine_bench(args.level, module_ports(args.netlist, args.level), args.cycles)
        sources = [models, Path(args.netlist)]
        key = f"reset_sim_{args.level}_netlist"
    else:
        if not args.design or not args.stimulus:
            raise CheckFailed("an RTL run needs --design and --stimulus")
        top, files = design_files(args.design, args.rtl_replacement)
        progress(f"reset simulation of the {top} RTL, {len(files)} files"
                 + (f", with replacements from {args.rtl_replacement}" if args.rtl_replacement else ""))
        instantiated = set()
        for path in files:
            instantiated |= set(re.findall(r"^\s*([A-Za-z]\w*_ASAP7_\w+|fakeram\w+)\s+\w+\s*\(", path.read_text(), re.M))
        models = build_models(args.lib, out / "models", instantiated)
        beats = stimulus_beats(args.stimulus, args.beats)
        engines = engine_instances(files[-1])
        bench_text = builder_bench(beats, engines, args.cycles)
        sources = [models, *files]
        key = f"reset_sim_{top}_rtl"
        progress(f"{len(beats)} beats from {args.stimulus}, engines {', '.join(engines)}")
    bench = out / "reset_sim_tb.sv"
    bench.write_text(bench_text)
    file_list = out / "files.f"
    file_list.write_text("\n".join(str(Path(path).resolve()) for path in [*sources, bench]) + "\n")
    progress(f"wrote {bench}: rst_n unknown for {UNKNOWN_EDGES} edges, low for {RESET_EDGES}, "
             f"then {args.cycles} cycles checked")

    # Simulate and read the result
    progress(f"simulating with {args.threads} threads, at most {args.timeout} s")
    code, log = run_tool([args.simulator, "reset_sim_tb", str(file_list.resolve()), str(args.threads)],
                         out / "simulation.log", args.timeout)
    for line in log.splitlines():
        if line.startswith("UNKNOWN"):
            print(f"  {line}")
    if code != 0:
        raise CheckFailed(f"the simulator exited with {code}; see {out / 'simulation.log'}")
    result = re.search(r"^RESET DONE (\d+) cycles, (\d+) unknown samples, (.*)$", log, re.M)
    if not result:
        raise CheckFailed(f"the simulation ended without its result line; see {out / 'simulation.log'}")

    checker = Checker("reset_sim", args.pending)
    unknown = int(result[2])
    checker.item(key.removeprefix("reset_sim_"), unknown == 0,
                 f"{unknown} unknown samples of the control outputs in {result[1]} cycles from the last reset edge; "
                 f"{result[3]}")
    pulses = re.fullmatch(r"(\d+) done pulses", result[3])
    if pulses:
        checker.item(f"{key.removeprefix('reset_sim_')}_done", int(pulses[1]) == 1,
                     f"{pulses[1]} done pulses after reset, where the engine sends one")
    activity = re.search(r"taken (\d+) beats, (\d+) node words", result[3])
    if activity:
        checker.item(f"{key.removeprefix('reset_sim_')}_traffic", int(activity[1]) > 0 and int(activity[2]) > 0,
                     f"{activity[1]} beats taken and {activity[2]} node words sent after reset")
    return checker.verdict("RESET SIM")


if __name__ == "__main__":
    main_wrapper(main)
