#!/usr/bin/env python3
"""Power at TT in three parts"""

import argparse
import csv
import json
import re
import sys
import tomllib
from pathlib import Path

sys.path.insert(0, str(Path(__file__).resolve().parent))
from checklib import Checker, CheckFailed, main_wrapper, need_file, progress  # noqa: E402

# The parts must add up to sign-off's total within this share
SUM_TOLERANCE = 0.001

STANDARD_CELL = re.compile(r"_ASAP7_75t_(L|R|SL)$")
BLOCK_NOTE = re.compile(r"each (\S+) counts with the ([\d.]+) mW of its own run")


def sram_adders(limits):
    """Power that sign-off adds to each instance of a macro, in mW, from the limits file."""
    table = tomllib.loads(need_file(limits, "limits file").read_text())
    return table.get("power", {}).get("macro_mw", {})


def run_parts(run, adders):
    """SRAM, logic and hardened block power of one sign-off run, in mW."""
    report = json.loads(need_file(run / "report.json", "sign-off report").read_text())
    check = report.get("checks", {}).get("power")
    if not check:
        raise CheckFailed(f"{run / 'report.json'} has no checks.power")
    if check.get("status") != "pass":
        raise CheckFailed(f"the power check of {run} did not pass ({check.get('status')})")
    figures = {name: entry["value"] for name, entry in check.get("figures", {}).items()}
    for name in ("power_mw", "macro_power_mw", "leakage_power_mw"):
        if not isinstance(figures.get(name), (int, float)):
            raise CheckFailed(f"{run / 'report.json'} has no power figure {name}")
    workload = next((item["text"] for item in check.get("items", []) if item.get("name") == "total"), "")
    corner = re.search(r"corner (\S+)", workload)
    if not corner or corner[1] != "TT":
        raise CheckFailed(f"{run / 'report.json'}: the power was not taken at TT ({workload!r})")

    parts = {"sram_count": 0, "sram_liberty_mw": 0.0, "sram_added_mw": 0.0, "logic_dynamic_mw": 0.0,
             "logic_leakage_mw": 0.0, "sram_leakage_mw": 0.0, "blocks": {}}
    table = need_file(run / "power" / "instances.tsv", "power table")
    with open(table, newline="") as handle:
        reader = csv.reader(handle, delimiter="\t")
        header = next(reader, None)
        if header != ["instance", "cell", "internal_w", "switching_w", "leakage_w", "total_w"]:
            raise CheckFailed(f"{table} has an unknown header: {header}")
        for number, row in enumerate(reader, 2):
            if len(row) != 6:
                raise CheckFailed(f"{table} line {number} can't be read: {row}")
            instance, cell = row[:2]
            try:
                internal, switching, leakage, total = (float(value) * 1e3 for value in row[2:])
            except ValueError:
                raise CheckFailed(f"{table} line {number} can't be read: {row}")
            if cell in adders:
                parts["sram_count"] += 1
                parts["sram_liberty_mw"] += total
                parts["sram_leakage_mw"] += leakage
                parts["sram_added_mw"] += float(adders[cell])
            elif STANDARD_CELL.search(cell):
                parts["logic_dynamic_mw"] += internal + switching
                parts["logic_leakage_mw"] += leakage
            elif total == 0.0:
                parts["blocks"].setdefault(cell, []).append(instance)
            else:
                raise CheckFailed(f"{table} line {number}: {instance} of {cell} is no cell, SRAM or block")
    parts["sram_mw"] = parts["sram_liberty_mw"] + parts["sram_added_mw"]

    # A hardened block counts with the power of its own sign-off run, which the report names
    parts["block_mw"] = 0.0
    notes = " ".join(check.get("notes", []))
    for cell, instances in parts["blocks"].items():
        found = [match for match in BLOCK_NOTE.finditer(notes) if match[1] == cell]
        if not found:
            raise CheckFailed(f"{run / 'report.json'} states no power for block {cell}")
        parts["block_each_mw"] = float(found[0][2])
        parts["block_mw"] += len(instances) * float(found[0][2])
    parts["block_count"] = sum(len(instances) for instances in parts["blocks"].values())
    parts["figures"] = figures
    parts["workload"] = workload
    return parts


def main():
    parser = argparse.ArgumentParser(description=__doc__)
    parser.add_argument("--signoff-dir", default="build/signoff", help="folder of the sign-off runs")
    parser.add_argument("--level", action="append", required=True, help="sign-off configuration of a level")
    parser.add_argument("--grade", action="append", default=[], help="grade suffix of a configuration, such as 1100")
    parser.add_argument("--limits-dir", default="signoff")
    parser.add_argument("--out", required=True)
    args = parser.parse_args()

    checker = Checker("power_parts")
    out = Path(args.out)
    out.mkdir(parents=True, exist_ok=True)
    rows = []
    for level in args.level:
        adders = sram_adders(Path(args.limits_dir) / f"{level}.limits.toml")
        if not adders:
            raise CheckFailed(f"{level}.limits.toml adds no power to any macro")
        for grade in [""] + args.grade:
            config = f"{level}_{grade}" if grade else level
            run = Path(args.signoff_dir) / f"{config}_full"
            progress(f"reading the power of {config} from {run}")
            parts = run_parts(run, adders)
            figures = parts["figures"]
            total = parts["sram_mw"] + parts["logic_dynamic_mw"] + parts["logic_leakage_mw"] + parts["block_mw"]
            checker.item(f"{config}_sum", abs(total - figures["power_mw"]) <= SUM_TOLERANCE * figures["power_mw"],
                         f"SRAMs, logic and blocks add up to {total:.2f} mW against sign-off's {figures['power_mw']:.2f}")
            macros = parts["sram_mw"] + parts["block_mw"]
            # The report states a block's power to 0.01 mW
            rounding = 0.01 + 0.005 * parts["block_count"]
            checker.item(f"{config}_macros", abs(macros - figures["macro_power_mw"]) <= rounding,
                         f"SRAMs and blocks {macros:.2f} mW against sign-off's macro group "
                         f"{figures['macro_power_mw']:.2f} mW")
            leakage = parts["logic_leakage_mw"] + parts["sram_leakage_mw"]
            checker.item(f"{config}_leakage", abs(leakage - figures["leakage_power_mw"]) <= 0.001,
                         f"logic and SRAM leakage {leakage:.4f} mW against sign-off's {figures['leakage_power_mw']:.4f}")
            print(f"FIGURE {config}_sram_mw {parts['sram_mw']:.2f} ({parts['sram_count']} SRAMs, "
                  f"{parts['sram_liberty_mw']:.2f} mW from Liberty and {parts['sram_added_mw']:.1f} mW added, "
                  f"estimate)", flush=True)
            print(f"FIGURE {config}_logic_dynamic_mw {parts['logic_dynamic_mw']:.2f}", flush=True)
            print(f"FIGURE {config}_logic_leakage_mw {parts['logic_leakage_mw']:.4f}", flush=True)
            if parts["block_count"]:
                print(f"FIGURE {config}_blocks_mw {parts['block_mw']:.2f} ({parts['block_count']} blocks at "
                      f"{parts['block_each_mw']:.2f} mW)", flush=True)
            rows.append([config, f"{parts['sram_mw']:.2f}", f"{parts['logic_dynamic_mw']:.2f}",
                         f"{parts['logic_leakage_mw']:.4f}", f"{parts['block_mw']:.2f}",
                         f"{figures['power_mw']:.2f}", parts["workload"]])

    table = out / "power_parts.csv"
    with open(table, "w", newline="") as handle:
        handle.write(f"# generated by scripts/power_parts.py from the sign-off runs in {args.signoff_dir}\n")
        writer = csv.writer(handle)
        writer.writerow(["configuration", "sram_mw", "logic_dynamic_mw", "logic_leakage_mw", "blocks_mw",
                         "total_mw", "workload"])
        writer.writerows(rows)
    progress(f"wrote {table}")
    return checker.verdict("POWER PARTS")


if __name__ == "__main__":
    main_wrapper(main)
