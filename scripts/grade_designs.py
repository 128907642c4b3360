#!/usr/bin/env python3
"""Grade design files"""

import argparse
import json
import pathlib

GRADES = {"1100": 0.909}
LEVELS = ("bvh_engine", "bvh_builder")


def main():
    parser = argparse.ArgumentParser(description="Write each grade's design files from the base ones")
    parser.add_argument("--out", default="designs", help="folder of the written files")
    args = parser.parse_args()
    out = pathlib.Path(args.out)
    out.mkdir(parents=True, exist_ok=True)

    # Copy each base file with the grade's clock, so that the bench runs at its period
    for level in LEVELS:
        base = json.loads(pathlib.Path(f"designs/{level}.json").read_text())
        for grade, period in GRADES.items():
            design = json.loads(json.dumps(base))
            for clock in design["clocks"]:
                clock["period_ns"] = period
                clock["target_ns"] = period
            path = out / f"{level}_{grade}.json"
            path.write_text(json.dumps(design, indent=2) + "\n")
            print(f"grade_designs: wrote {path} with a {period} ns clock")


if __name__ == "__main__":
    main()
