#!/usr/bin/env python3
"""Tables of a release build's clock, hold and repair figures"""

import argparse
import csv
import re
import sys
from collections import Counter, defaultdict
from pathlib import Path

sys.path.insert(0, str(Path(__file__).resolve().parent))
from checklib import CheckFailed, main_wrapper, need_file, progress  # noqa: E402

STAGES = [
    ("clock_tree", "clock stage"),
    ("timing_repair", "repaired"),
    ("global_route", "global route"),
    ("detail_route", "routed, before trim"),
    ("final", "routed, after trim"),
    ("final_signoff_extraction", "after trim, sign-off RC"),
]
GROUPS = ["west", "east", "channel west", "channel east", "task", "srams west", "srams east", "credit west",
          "credit east", "link u_engine0", "link u_engine1", "link u_engine2", "link u_engine3",
          "engine u_engine0", "engine u_engine1", "engine u_engine2", "engine u_engine3"]
LINK_OUTPUTS = {"out_data", "done", "out_valid", "out_last"}
LINK_CAPTURE = re.compile(r"u_output_merge\.g_buffer\.u_buffer\.arrival_(data|last|valid)|u_dispatcher\.done_seen")
ENGINE_PIN_CLASSES = [
    ("load bus", re.compile(r"load_(valid|header|data\[\d+\])$")),
    ("credit", re.compile(r"out_credit$")),
    ("reset", re.compile(r"rst_n$")),
    ("scan enable", re.compile(r"scan_en$")),
    ("scan inputs", re.compile(r"scan_in\[\d+\]$")),
    ("link outputs", re.compile(r"(done|out_valid|out_last|out_data\[\d+\])$")),
    ("scan outputs", re.compile(r"scan_out\[\d+\]$")),
]


def read_rows(path):
    lines = [line for line in need_file(path, "table").read_text().splitlines() if not line.startswith("#")]
    rows = list(csv.DictReader(lines))
    if not rows:
        raise CheckFailed(f"{path} holds no rows")
    return rows


def table(title, header, rows):
    """A reStructuredText simple table."""
    cells = [header] + [[str(cell) for cell in row] for row in rows]
    widths = [max(len(row[column]) for row in cells) for column in range(len(header))]
    rule = " ".join("=" * width for width in widths)
    lines = [f".. table:: {title}", "", "   " + rule,
             "   " + " ".join(cell.ljust(width) for cell, width in zip(header, widths)).rstrip(), "   " + rule]
    for row in cells[1:]:
        lines.append("   " + " ".join(cell.ljust(width) for cell, width in zip(row, widths)).rstrip())
    lines.append("   " + rule)
    return "\n".join(lines) + "\n"


def hold_class(level, kind, group, pin):
    if kind == "SRAM pin":
        return "SRAM pins"
    if pin == "SI" or (kind == "output port" and group == "scan_out"):
        return "scan paths"
    if kind == "register" and pin == "D":
        if group == "u_dispatcher.beat_data":
            return "task port registers (beat_data)"
        if group.endswith("write_data_held"):
            return "staging write registers (write_data_held)"
        if group == "load_data_q":
            return "load bus port registers (load_data_q)"
        if LINK_CAPTURE.fullmatch(group):
            return "link outputs"
        if group.startswith("u_output_merge.g_buffer.u_buffer.g_word.g_beat.beat_data"):
            return "the rest: merge slot registers (beat_data)"
        return "the rest: other registers"
    if kind == "output port" and group in LINK_OUTPUTS:
        return "link outputs"
    if kind == "output port":
        return "the rest: other output ports"
    return "the rest: gate inputs, engine pins and mixed sinks"


def hold_table(path):
    counts = defaultdict(Counter)
    for row in read_rows(path):
        counts[row["level"]][hold_class(row["level"], row["sink"], row["group"], row["pin"])] += int(row["buffers"])
    order = ["SRAM pins", "task port registers (beat_data)", "staging write registers (write_data_held)",
             "load bus port registers (load_data_q)", "link outputs", "scan paths",
             "the rest: merge slot registers (beat_data)", "the rest: other registers",
             "the rest: other output ports", "the rest: gate inputs, engine pins and mixed sinks"]
    rows = [[name, f"{counts['bvh_engine'][name]:,}", f"{counts['bvh_builder'][name]:,}",
             f"{4 * counts['bvh_engine'][name] + counts['bvh_builder'][name]:,}"] for name in order]
    totals = [sum(counts[level].values()) for level in ("bvh_engine", "bvh_builder")]
    rows.append(["all hold buffers", f"{totals[0]:,}", f"{totals[1]:,}", f"{4 * totals[0] + totals[1]:,}"])
    return table("Hold buffers by what they protect", ["class", "each engine", "top own", "all levels"], rows)


def repair_group(row):
    group = row["group"]
    if group == "no timed path" and re.match(r"clkbuf_|clock_", row["cell"]):
        return "clock tree (no data path)"
    return group


def repair_table(level, path):
    rows = read_rows(path)
    counts = defaultdict(Counter)
    for row in rows:
        group = repair_group(row)
        if row["kind"] in ("repair", "resized"):
            counts[group][row["kind"]] += 1
        if row["slvt"] == "1":
            counts[group]["slvt"] += 1
    groups = sorted(counts, key=lambda name: (not name.startswith(("from", "to")), name))
    body = [[name, counts[name]["repair"], counts[name]["resized"], counts[name]["slvt"]] for name in groups]
    body.append(["all", sum(counts[name]["repair"] for name in groups), sum(counts[name]["resized"] for name in groups),
                 sum(counts[name]["slvt"] for name in groups)])
    return table(f"Repair and SLVT cells of {level} by path group", ["path group", "repair buffers",
                                                                     "resized cells", "SLVT cells"], body)


def clock_tables(folder):
    data = {}
    for stage, _ in STAGES:
        for row in read_rows(Path(folder) / f"clock_{stage}.csv"):
            data[(stage, row["corner"], row["group"])] = row
    output = []
    for corner, title in (("slow", "SS"), ("fast", "FF")):
        header = ["group"] + [label for _, label in STAGES]
        body = []
        means = {stage: float(data[(stage, corner, "top own")]["mean_ps"]) for stage, _ in STAGES}
        body.append(["top's mean, ps"] + [f"{means[stage]:.1f}" for stage, _ in STAGES])
        body.append(["sign-off's mean, ps"] + [f"{float(data[(stage, corner, 'signoff mean')]['mean_ps']):.1f}"
                                               for stage, _ in STAGES])
        own = {stage: data[(stage, corner, "top own")] for stage, _ in STAGES}
        body.append(["top's spread, ps"] + [f"{float(own[stage]['latest_ps']) - float(own[stage]['earliest_ps']):.1f}"
                                            for stage, _ in STAGES])
        for group in GROUPS:
            cells = [group]
            for stage, _ in STAGES:
                row = data.get((stage, corner, group))
                if row is None:
                    raise CheckFailed(f"group {group} is missing at {stage}, {corner}")
                offsets = [float(row[key]) - means[stage] for key in ("mean_ps", "earliest_ps", "latest_ps")]
                single = row["count"] == "1"
                cells.append(f"{offsets[0]:+.1f}" if single else
                             f"{offsets[0]:+.1f} ({offsets[1]:+.1f}, {offsets[2]:+.1f})")
            body.append(cells)
        output.append(table(f"Clock arrival against the top's mean at {title}, mean (earliest, latest) in ps",
                            header, body))
    return "\n".join(output)


def gate_label(name):
    name = name.replace("\\", "")
    match = re.match(r"u_output_merge\.g_buffer\[(\d)\]\.u_buffer\.g_word\[(\d)\]\.g_beat\[(\d)\]\.u_slot_gate", name)
    if match:
        return f"slot {match[1]}.{match[2]}.{match[3]}"
    return name.replace(".u_icg", "")


def gated_table(path):
    body = []
    for row in read_rows(path):
        body.append([gate_label(row["gate"]), row["group"], row["registers"], row["depth"], row["buffers"],
                     re.sub(r"(\d+)x(BUF\w+)", r"\1 \2", row["cells"]).replace(" BUF", " ").replace("BUF", ""),
                     row["flavors"],
                     f"{float(row['slow_mean_ps']):+.1f} ({float(row['slow_earliest_ps']):+.1f}, "
                     f"{float(row['slow_latest_ps']):+.1f})",
                     f"{float(row['fast_mean_ps']):+.1f} ({float(row['fast_earliest_ps']):+.1f}, "
                     f"{float(row['fast_latest_ps']):+.1f})"])
    return table("Gated trees of the routed top, arrival against the top's mean in ps",
                 ["gate", "group", "registers", "levels", "buffers", "buffer cells", "flavors", "SS", "FF"], body)


def view_tables(path):
    """Earliest and latest clock tree path of the engine view's clk pin, by input slew."""
    text = need_file(path, "engine view").read_text()
    start = text.find('pin("clk")')
    if start < 0:
        raise CheckFailed(f"{path} has no clk pin")
    tables = {}
    for kind in ("min_clock_tree_path", "max_clock_tree_path"):
        arc = text.find(f"timing_type : {kind}", start)
        match = re.compile(r'cell_rise\((\w+)\)\s*\{\s*values\("([^"]+)"\)').search(text, arc)
        if arc < 0 or not match:
            raise CheckFailed(f"{path} has no {kind} arc at clk")
        template = re.search(rf"lu_table_template\({match[1]}\)\s*\{{[^}}]*index_1\(\"([^\"]+)\"\)", text)
        tables[kind] = ([float(value) for value in template[1].split(",")],
                        [float(value) for value in match[2].split(",")])
    return tables


def lookup(table_values, slew):
    index, values = table_values
    if slew <= index[0]:
        return values[0]
    for number in range(1, len(index)):
        if slew <= index[number]:
            share = (slew - index[number - 1]) / (index[number] - index[number - 1])
            return values[number - 1] + share * (values[number] - values[number - 1])
    return values[-1]


def insertion_table(engines_report, views, flat_folder):
    text = need_file(engines_report, "clock report of the engines").read_text()
    pins = {}
    for corner, block in re.findall(r"(slow|fast) corner:.*?\n(.*?)(?:\n\n|$)", text, re.S):
        for line in block.splitlines()[1:]:
            fields = line.split()
            if len(fields) == 6 and fields[0].startswith("u_engine"):
                pins[(fields[0], corner)] = (float(fields[1]), float(fields[2]), float(fields[3]))
    alone = {}
    flat = {}
    for corner, name in (("slow", "SS"), ("fast", "FF")):
        alone[corner] = read_rows(Path(flat_folder) / f"engine_{name}_insertion.csv")[0]
        for row in read_rows(Path(flat_folder) / f"flat_{name}_insertion.csv"):
            flat[(row["engine"], corner)] = row
    body = []
    for engine in sorted({engine for engine, _ in pins}):
        cells = [engine]
        for corner in ("slow", "fast"):
            pin, slew, insertion = pins[(engine, corner)]
            view = views[corner]
            earliest = lookup(view["min_clock_tree_path"], slew)
            latest = lookup(view["max_clock_tree_path"], slew)
            row = flat[(engine, corner)]
            cells += [f"{slew:.1f}", f"{insertion:.1f} ({earliest:.1f}, {latest:.1f})",
                      f"{float(alone[corner]['register_mean_ps']) - float(alone[corner]['entry_ps']):.1f}",
                      f"{float(row['entry_slew_ps']):.1f}",
                      f"{float(row['register_mean_ps']) - float(row['entry_ps']):.1f}"]
        body.append(cells)
    header = ["engine"] + [f"{corner} {column}" for corner in ("SS", "FF")
                           for column in ("pin slew", "view, midway (min, max)", "alone", "flat slew", "flat")]
    return table("Engine insertion delay to the mean of its registers, ps: the view from the clk pin, alone and "
                 "flat from the input of clock_trunk_south", header, body)


def pin_class(port):
    for name, pattern in ENGINE_PIN_CLASSES:
        if pattern.match(port):
            return name
    raise CheckFailed(f"engine pin {port} is in no class")


def flat_hold_table(flat_csv, alone_csv):
    alone = {row["port"]: row for row in read_rows(alone_csv)}
    least = {}
    margin = {}
    for row in read_rows(flat_csv):
        if row["hold_ps"] == "none" or row["port"] == "clk":
            continue
        name = pin_class(row["port"])
        value = float(row["hold_ps"])
        pin = f"{row['instance']}/{row['port']}"
        if name not in least or value < least[name][0]:
            least[name] = (value, pin)
        reference = alone.get(row["port"], {}).get("hold_ps", "none")
        if reference != "none":
            gap = value - float(reference)
            if name not in margin or gap < margin[name][0]:
                margin[name] = (gap, pin)
    body = []
    for name, _ in ENGINE_PIN_CLASSES:
        if name not in least:
            continue
        gap = margin.get(name)
        body.append([name, f"{least[name][0]:+.1f}", least[name][1],
                     f"{gap[0]:+.1f}" if gap else "no path alone", gap[1] if gap else ""])
    return table("Least flat hold at FF by engine pin class, sign-off's extraction, mode func",
                 ["pin class", "flat hold, ps", "at", "flat less alone, ps", "at"], body)


def main():
    parser = argparse.ArgumentParser(description=__doc__)
    parser.add_argument("--hold-buffers", required=True, help="hold_buffers.csv of the cell count")
    parser.add_argument("--engine-groups", required=True, help="repair groups of the engine")
    parser.add_argument("--top-groups", required=True, help="repair groups of the top")
    parser.add_argument("--clock", required=True, help="folder of the top's clock stage tables")
    parser.add_argument("--engines-report", required=True, help="the top's clock report of the engines")
    parser.add_argument("--engine-slow-lib", required=True)
    parser.add_argument("--engine-fast-lib", required=True)
    parser.add_argument("--flat", required=True, help="folder of the insertion and hold sessions")
    parser.add_argument("--flat-ports", required=True, help="flat port slack at FF of the flat timing check")
    parser.add_argument("--alone-ports", required=True, help="engine port slack at FF of the flat timing check")
    parser.add_argument("--out", required=True)
    args = parser.parse_args()

    # Build each table
    parts = []
    progress("hold buffers by class")
    parts.append(hold_table(args.hold_buffers))
    progress("repair and SLVT cells by path group")
    parts.append(repair_table("bvh_engine", args.engine_groups))
    parts.append(repair_table("bvh_builder", args.top_groups))
    progress("clock groups by stage")
    parts.append(clock_tables(args.clock))
    progress("gated trees")
    parts.append(gated_table(Path(args.clock) / "gated_trees.csv"))
    progress("engine insertion")
    views = {"slow": view_tables(args.engine_slow_lib), "fast": view_tables(args.engine_fast_lib)}
    parts.append(insertion_table(args.engines_report, views, args.flat))
    progress("flat hold by engine pin class")
    parts.append(flat_hold_table(args.flat_ports, args.alone_ports))

    # Write them
    out = Path(args.out)
    out.parent.mkdir(parents=True, exist_ok=True)
    out.write_text(".. generated by scripts/facts_tables.py\n\n" + "\n".join(parts))
    print("\n".join(parts))
    progress(f"wrote {out}")


if __name__ == "__main__":
    main_wrapper(main)
