"""Simulation models of the cells and SRAMs"""

import gzip
import math
import re
import subprocess
from pathlib import Path

from checklib import CheckFailed, progress

# Cells that carry no logic and may stand in a layout netlist
PHYSICAL_CELLS = re.compile(r"^(TAPCELL|FILLER|DECAP)", re.I)


def read_text(path):
    opener = gzip.open if str(path).endswith(".gz") else open
    with opener(path, "rt") as handle:
        return handle.read()


def liberty_cells(text):
    """{cell name: cell text} of a Liberty file."""
    cells = {}
    starts = [(match.start(), match[1]) for match in re.finditer(r"^\s*cell\s*\(\s*\"?([\w$]+)\"?\s*\)\s*\{", text, re.M)]
    for index, (start, name) in enumerate(starts):
        end = starts[index + 1][0] if index + 1 < len(starts) else len(text)
        cells[name] = text[start:end]
    return cells


def icg_model(name):
    # Open the latch while the clock is low, as latch_posedge_precontrol does. The Liberty
    # conversion leaves the cell out, because its state is a table and not a function.
    return f"""module {name} (GCLK, ENA, SE, CLK);
  output GCLK;
  input ENA;
  input SE;
  input CLK;
  reg enable_latched;
  always @(CLK or ENA or SE)
    if (!CLK)
      enable_latched = ENA | SE;
  assign GCLK = CLK & enable_latched;
endmodule
"""


def sram_model(name, text, library_text):
    """Behavioural model of a single-port SRAM macro from its Liberty pins."""
    widths = {match[1]: int(match[2]) for match in
              re.finditer(r"type\s*\(\s*(\w+)\s*\)\s*\{[^}]*?bit_width\s*:\s*(\d+)", library_text, re.S)}
    pins = {}
    for match in re.finditer(r"^\s*(bus|pin)\s*\(\s*(\w+)\s*\)\s*\{(.*?)direction\s*:\s*(\w+)", text, re.M | re.S):
        bus_type = re.search(r"bus_type\s*:\s*(\w+)", match[3])
        width = widths.get(bus_type[1], 1) if (match[1] == "bus" and bus_type) else 1
        pins[match[2]] = (match[4], width)
    missing = [pin for pin in ("clk", "ce_in", "we_in", "addr_in", "wd_in", "rd_out") if pin not in pins]
    if missing:
        raise CheckFailed(f"SRAM {name}: its Liberty has no pin {missing[0]}")
    bits = pins["wd_in"][1]
    address_bits = pins["addr_in"][1]
    words = int(re.search(r"_(\d+)x\d+$", name)[1]) if re.search(r"_(\d+)x\d+$", name) else 2 ** address_bits
    if pins["rd_out"][1] != bits or math.ceil(math.log2(words)) > address_bits:
        raise CheckFailed(f"SRAM {name}: pin widths of its Liberty don't fit {words} words of {bits} bits")

    # Write the model here, because the platform's model ORs each write into the old word.
    # A read gives the old word and an idle cycle gives x. An unknown address, or a write
    # that may happen, makes every word x.
    return f"""module {name} (rd_out, addr_in, we_in, wd_in, clk, ce_in);
  output reg [{bits - 1}:0] rd_out;
  input [{address_bits - 1}:0] addr_in;
  input we_in;
  input [{bits - 1}:0] wd_in;
  input clk;
  input ce_in;
  reg [{bits - 1}:0] memory [0:{words - 1}];
  integer word;
  always @(posedge clk) begin
    if (ce_in === 1'b1 && (^addr_in === 1'bx || we_in === 1'bx)) begin
      for (word = 0; word < {words}; word = word + 1)
        memory[word] <= {{{bits}{{1'bx}}}};
      rd_out <= {{{bits}{{1'bx}}}};
    end else if (ce_in === 1'b1) begin
      if (we_in)
        memory[addr_in] <= wd_in;
      rd_out <= memory[addr_in];
    end else if (ce_in !== 1'b0 && we_in !== 1'b0) begin
      for (word = 0; word < {words}; word = word + 1)
        memory[word] <= {{{bits}{{1'bx}}}};
      rd_out <= {{{bits}{{1'bx}}}};
    end else begin
      rd_out <= {{{bits}{{1'bx}}}};
    end
  end
endmodule
"""


def build_models(libraries, out_dir, used_cells=(), yosys="yosys"):
    """Write cell and SRAM models for the given Liberty files, and return the model file.

    Every master in used_cells must get a model, or the build fails.
    """
    out_dir = Path(out_dir)
    out_dir.mkdir(parents=True, exist_ok=True)
    cell_libraries = []
    extra = []
    modelled = set()
    icg_names = []
    for library in libraries:
        text = read_text(library)
        cells = liberty_cells(text)
        if not cells:
            raise CheckFailed(f"{library}: no cell found")
        if re.search(r"^\s*comment\s*:\s*\"SRAM\"", text, re.M) or all(name.startswith("fakeram") for name in cells):
            for name, cell_text in cells.items():
                extra.append(sram_model(name, cell_text, text))
                modelled.add(name)
            continue
        cell_libraries.append(library)
        for name, cell_text in cells.items():
            if "clock_gating_integrated_cell" in cell_text:
                if "latch_posedge_precontrol" not in cell_text:
                    raise CheckFailed(f"{library}: clock gate {name} is not of the kind latch_posedge_precontrol")
                icg_names.append(name)

    # Convert the Liberty functions of the logic cells
    liberty_verilog = out_dir / "cells_liberty.v"
    if cell_libraries:
        progress(f"converting {len(cell_libraries)} Liberty files into cell models")
        script = " ".join(f"read_liberty -ignore_miss_func {library};" for library in cell_libraries)
        script += f" write_verilog -noattr {liberty_verilog}"
        result = subprocess.run([yosys, "-q", "-p", script], capture_output=True, text=True)
        if result.returncode != 0 or not liberty_verilog.exists():
            raise CheckFailed(f"the Liberty conversion failed: {(result.stderr or result.stdout).strip()[:400]}")
        converted = set(re.findall(r"^module\s+([\w$]+)", liberty_verilog.read_text(), re.M))
        modelled |= converted
    else:
        liberty_verilog.write_text("")

    for name in icg_names:
        if name in modelled:
            raise CheckFailed(f"clock gate {name} was converted from its Liberty, check the model")
        extra.append(icg_model(name))
        modelled.add(name)

    # Give cells without logic an empty model, and fail on any other cell without one
    missing = sorted(set(used_cells) - modelled)
    for name in missing:
        if PHYSICAL_CELLS.match(name):
            extra.append(f"module {name} ();\nendmodule\n")
            modelled.add(name)
    missing = sorted(set(used_cells) - modelled)
    if missing:
        raise CheckFailed(f"no simulation model for {len(missing)} cells: {', '.join(missing[:6])}")

    models = out_dir / "models.v"
    models.write_text("`timescale 1ns/1ps\n" + liberty_verilog.read_text() + "\n" + "\n".join(extra))
    progress(f"wrote {models}: {len(modelled)} models, {len(icg_names)} clock gates written by hand")
    return models
