#!/usr/bin/env python3
"""Scan shift simulation"""

import argparse
import random
import re
import sys
from collections import Counter
from pathlib import Path

sys.path.insert(0, str(Path(__file__).resolve().parent))
from cell_models import build_models  # noqa: E402
from checklib import (Checker, CheckFailed, main_wrapper, module_ports, need_file, netlist_cells,  # noqa: E402
                      progress, run_tool, verilog_name)

SCAN_FLOP = re.compile(r"^SDF")
FLOP_CHECKS = 8
HALF_PERIOD = 5


class Chain:
    def __init__(self, port, flops, path=""):
        self.port = port
        self.flops = flops
        self.path = path


def read_chains(path):
    """[(scan_in bit, [flop names from scan_in to scan_out])] of a chain file."""
    chains = []
    for number, line in enumerate(need_file(path, "chain file").read_text().splitlines(), 1):
        if not line.strip() or line.startswith("#"):
            continue
        header = re.fullmatch(r"chain\s+(\d+)\s+scan_in\[(\d+)\]\s+scan_out\[(\d+)\]\s+(\d+)", line.strip())
        if header:
            chains.append([int(header[2]), int(header[3]), int(header[4]), []])
            continue
        if line.startswith(" ") and chains and re.fullmatch(r"\S+", line.strip()):
            chains[-1][3].append(line.strip().replace("\\", ""))
            continue
        raise CheckFailed(f"{path} line {number} can't be read: {line.strip()[:80]}")
    for scan_in, scan_out, count, flops in chains:
        if scan_in != scan_out:
            raise CheckFailed(f"{path}: chain from scan_in[{scan_in}] ends at scan_out[{scan_out}]")
        if count != len(flops):
            raise CheckFailed(f"{path}: chain on scan_in[{scan_in}] says {count} flops and lists {len(flops)}")
    if not chains:
        raise CheckFailed(f"{path} holds no chain")
    return [(scan_in, flops) for scan_in, _, _, flops in chains]


def check_chain_flops(chains, cells, what):
    """Every scan flop of a netlist must stand in exactly one chain."""
    listed = [flop for _, flops in chains for flop in flops]
    duplicates = [flop for flop, count in Counter(listed).items() if count > 1]
    if duplicates:
        raise CheckFailed(f"{what}: {len(duplicates)} flops stand twice in the chains, such as {sorted(duplicates)[0]}")
    scan_flops = {name for name, master in cells.items() if SCAN_FLOP.match(master)}
    unknown = [flop for flop in listed if flop not in scan_flops]
    if unknown:
        raise CheckFailed(f"{what}: {len(unknown)} chain flops are no scan flops of the netlist, such as {unknown[0]}")
    left = scan_flops - set(listed)
    if left:
        raise CheckFailed(f"{what}: {len(left)} scan flops of the netlist are in no chain, such as {sorted(left)[0]}")
    return len(scan_flops)


def level_chains(args):
    """Chains of the level as seen at its own scan ports, with the netlists to read."""
    cells = netlist_cells(need_file(args.netlist, "netlist"))
    own = read_chains(args.chains)
    count = check_chain_flops(own, cells, args.netlist)
    progress(f"{args.netlist}: {len(cells)} cells, {count} scan flops in {len(own)} chains")
    chains = [Chain(port, flops) for port, flops in own]
    netlists = [Path(args.netlist)]
    used = set(cells.values())

    # Add the chains of each hardened block through the level's ports
    blocks = {name: master for name, master in cells.items() if master == args.block}
    if blocks and not args.block_netlist:
        raise CheckFailed(f"{args.netlist} holds {len(blocks)} {args.block} blocks, and no netlist of them is given")
    if blocks:
        block_cells = netlist_cells(need_file(args.block_netlist, "block netlist"))
        block_chains = read_chains(args.block_chains)
        block_count = check_chain_flops(block_chains, block_cells, args.block_netlist)
        progress(f"{args.block_netlist}: {block_count} scan flops in {len(block_chains)} chains, "
                 f"{len(blocks)} instances")
        for instance in sorted(blocks):
            index = re.search(r"(\d+)$", instance)
            if not index:
                raise CheckFailed(f"block instance {instance} has no number, so its scan ports are unknown")
            # Chain j of block e uses the level's scan_in[e * chains + j]
            for port, flops in block_chains:
                chains.append(Chain(int(index[1]) * len(block_chains) + port, flops, instance))
        netlists.insert(0, Path(args.block_netlist))
        used = (used - {args.block}) | set(block_cells.values())

    ports = module_ports(args.netlist, args.level)
    widths = {name: width for _, name, width in ports}
    for name in ("clk", "scan_en", "scan_in", "scan_out"):
        if name not in widths:
            raise CheckFailed(f"{args.netlist}: {args.level} has no port {name}")
    taken = sorted(chain.port for chain in chains)
    if taken != list(range(widths["scan_in"])) or widths["scan_out"] != widths["scan_in"]:
        raise CheckFailed(f"the chains take scan_in bits {taken[:4]}... ({len(taken)} of them), "
                          f"the level has {widths['scan_in']} scan_in and {widths['scan_out']} scan_out bits")
    return chains, ports, netlists, used


def flop_path(chain, flop):
    path = "dut."
    if chain.path:
        path += verilog_name(chain.path) + "."
    return path + verilog_name(flop) + ".QN"


def write_bench(path, level, chains, ports, seed):
    """Testbench that shifts a pattern through every chain and checks every flop and output."""
    longest = max(len(chain.flops) for chain in chains)
    depth = 2 * longest + FLOP_CHECKS
    width = len(chains)
    generator = random.Random(seed)
    lines = [
        "// Scan shift testbench",
        "`timescale 1ns/1ps",
        "module scan_shift_tb;",
        f"  localparam int PORTS = {width};",
        f"  localparam int DEPTH = {depth};",
        f"  localparam int LONGEST = {longest};",
        "  logic clk;",
        "  logic [PORTS-1:0] scan_in;",
        "  wire [PORTS-1:0] scan_out;",
        "  logic [DEPTH-1:0] pattern [PORTS];",
        "  int length [PORTS];",
        "  int first_known [PORTS];",
        "  int output_errors [PORTS];",
        "  int flop_errors [PORTS];",
        "",
    ]

    # Tie the functional inputs, which shift ignores
    connections = []
    for direction, name, port_width in ports:
        if name == "clk":
            connections.append(".clk(clk)")
        elif name == "scan_en":
            connections.append(".scan_en(1'b1)")
        elif name in ("scan_in", "scan_out"):
            connections.append(f".{name}({name})")
        elif direction == "input":
            connections.append(f".{name}({port_width}'b0)")
        else:
            connections.append(f".{name}()")
    lines.append(f"  {level} dut (")
    lines.append(",\n".join(f"    {connection}" for connection in connections))
    lines.append("  );")
    lines.append("")

    lines += [
        "  function automatic void check_flop(input logic value, input int port, input int position, input int edges);",
        "    logic expected;",
        "    expected = pattern[port][edges - position] ^ position[0];",
        "    if (value !== expected) begin",
        "      flop_errors[port]++;",
        "      if (flop_errors[port] <= 3)",
        "        $display(\"flop %0d of the chain on scan_in[%0d] holds %b after %0d edges, expected %b\", "
        "position, port, value, edges, expected);",
        "    end",
        "  endfunction",
        "",
        "  task automatic check_flops(input int edges);",
    ]
    for chain in chains:
        for position, flop in enumerate(chain.flops, 1):
            lines.append(f"    check_flop({flop_path(chain, flop)}, {chain.port}, {position}, edges);")
    lines += ["  endtask", ""]

    lines.append("  initial begin")
    for chain in sorted(chains, key=lambda chain: chain.port):
        bits = generator.getrandbits(depth)
        lines.append(f"    pattern[{chain.port}] = {depth}'h{bits:x};")
        lines.append(f"    length[{chain.port}] = {len(chain.flops)};")
    lines += [
        "    for (int port = 0; port < PORTS; port++) begin",
        "      first_known[port] = -1;",
        "      output_errors[port] = 0;",
        "      flop_errors[port] = 0;",
        "      scan_in[port] = pattern[port][0];",
        "    end",
        "    clk = 1'b0;",
        "",
        "    // Shift with scan_en held at 1, which opens every clock gate",
        "    for (int edges = 1; edges <= DEPTH; edges++) begin",
        f"      #{HALF_PERIOD} clk = 1'b1;",
        "      #1;",
        "      for (int port = 0; port < PORTS; port++) begin",
        "        if (first_known[port] < 0 && (scan_out[port] === 1'b0 || scan_out[port] === 1'b1))",
        "          first_known[port] = edges;",
        "        if (edges >= length[port] && scan_out[port] !== (pattern[port][edges - length[port]] ^ length[port][0])) begin",
        "          output_errors[port]++;",
        "          if (output_errors[port] <= 3)",
        "            $display(\"scan_out[%0d] is %b after %0d edges, expected %b\", port, scan_out[port], edges, "
        "pattern[port][edges - length[port]] ^ length[port][0]);",
        "        end",
        "      end",
        "      if (edges >= LONGEST && edges < LONGEST + " + str(FLOP_CHECKS) + ")",
        "        check_flops(edges);",
        "      if (edges % 250 == 0)",
        "        $display(\"shifted %0d of %0d edges\", edges, DEPTH);",
        f"      #{HALF_PERIOD - 1} clk = 1'b0;",
        "      if (edges < DEPTH)",
        "        for (int port = 0; port < PORTS; port++)",
        "          scan_in[port] = pattern[port][edges];",
        "    end",
        "",
        "    for (int port = 0; port < PORTS; port++)",
        "      $display(\"CHAIN scan_in[%0d] flops %0d first_output %0d output_errors %0d flop_errors %0d\", "
        "port, length[port], first_known[port], output_errors[port], flop_errors[port]);",
        "    $display(\"SHIFT DONE\");",
        "    $finish;",
        "  end",
        "endmodule",
        "",
    ]
    Path(path).write_text("\n".join(lines))
    return depth


def judge(log, chains, checker):
    """PASS or FAIL for every chain from the simulator's lines."""
    if "SHIFT DONE" not in log:
        raise CheckFailed("the simulation ended before the shift was done")
    results = {}
    for match in re.finditer(r"^CHAIN scan_in\[(\d+)\] flops (\d+) first_output (-?\d+) output_errors (\d+) flop_errors (\d+)",
                             log, re.M):
        results[int(match[1])] = [int(value) for value in match.groups()[1:]]
    for chain in sorted(chains, key=lambda chain: chain.port):
        if chain.port not in results:
            raise CheckFailed(f"the simulation gave no result for scan_in[{chain.port}]")
        length, first, output_errors, flop_errors = results[chain.port]
        owner = chain.path or "own"
        detail = (f"{owner} chain of {length} flops, first known output after {first} edges, "
                  f"{output_errors} output and {flop_errors} flop mismatches")
        checker.item(f"chain_{chain.port}", first == length and output_errors == 0 and flop_errors == 0, detail)


def main():
    parser = argparse.ArgumentParser(description=__doc__)
    parser.add_argument("--level", required=True)
    parser.add_argument("--netlist", required=True, help="layout netlist of the level")
    parser.add_argument("--chains", required=True, help="chain file of the level's scan stitch stage")
    parser.add_argument("--block", default="bvh_engine", help="module of the hardened blocks inside the level")
    parser.add_argument("--block-netlist", help="layout netlist of the hardened block")
    parser.add_argument("--block-chains", help="chain file of the hardened block")
    parser.add_argument("--lib", action="append", default=[], help="Liberty files of the cells and SRAMs")
    parser.add_argument("--simulator", required=True, help="simulator wrapper: TOP FILE_LIST THREADS")
    parser.add_argument("--out", required=True)
    parser.add_argument("--threads", type=int, default=4)
    parser.add_argument("--timeout", type=int, default=600)
    parser.add_argument("--seed", type=int, default=1)
    parser.add_argument("--pending", default="signoff/pending")
    args = parser.parse_args()
    out = Path(args.out)
    out.mkdir(parents=True, exist_ok=True)

    progress(f"scan shift of {args.level} on {args.netlist}")
    for library in args.lib:
        need_file(library, "Liberty")
    chains, ports, netlists, used = level_chains(args)
    models = build_models(args.lib, out / "models", used)

    bench = out / "scan_shift_tb.sv"
    depth = write_bench(bench, args.level, chains, ports, args.seed)
    flops = sum(len(chain.flops) for chain in chains)
    progress(f"wrote {bench}: {len(chains)} chains, {flops} flops, {depth} shift edges")
    file_list = out / "files.f"
    file_list.write_text("\n".join(str(Path(path).resolve()) for path in [models, *netlists, bench]) + "\n")

    progress(f"simulating with {args.threads} threads, at most {args.timeout} s")
    code, log = run_tool([args.simulator, "scan_shift_tb", str(file_list.resolve()), str(args.threads)],
                         out / "simulation.log", args.timeout)
    for line in log.splitlines():
        if line.startswith(("flop ", "scan_out[")):
            print(f"  {line}")
    if code != 0:
        raise CheckFailed(f"the simulator exited with {code}; see {out / 'simulation.log'}")

    checker = Checker(f"scan_shift_{args.level}", args.pending)
    judge(log, chains, checker)
    return checker.verdict("SCAN SHIFT")


if __name__ == "__main__":
    main_wrapper(main)
