#!/usr/bin/env python3
"""Listing of the hand-off folder"""

import argparse
import hashlib
import sys
import tomllib
from pathlib import Path

sys.path.insert(0, str(Path(__file__).resolve().parent))
from checklib import CheckFailed, main_wrapper, progress  # noqa: E402


def checksum(path):
    digest = hashlib.sha256()
    with open(path, "rb") as handle:
        for block in iter(lambda: handle.read(1 << 20), b""):
            digest.update(block)
    return digest.hexdigest()


def main():
    parser = argparse.ArgumentParser(description=__doc__)
    parser.add_argument("--handoff", required=True)
    parser.add_argument("--notes", required=True, help="folder of the recorded commands, one file a view")
    parser.add_argument("--placements", default="flow/bvh_builder/floorplan.toml")
    parser.add_argument("--output", required=True)
    args = parser.parse_args()
    handoff = Path(args.handoff)
    notes = Path(args.notes)
    output = Path(args.output)

    files = sorted(path for path in handoff.rglob("*") if path.is_file() and path != output
                   and notes.parent not in path.parents and not path.name.endswith(".part"))
    if not files:
        raise CheckFailed(f"{handoff} holds no file")
    engines = tomllib.loads(Path(args.placements).read_text())["engines"]["array"]
    lines = [
        "Gordonia-BVH hand-off views",
        "",
        f"Written by make handoff from the routed databases of bvh_engine and bvh_builder. The files",
        "under bvh_engine/ are the partition's views, those under bvh_builder/ the top's. Every",
        "instance of bvh_engine uses the one abstract bvh_engine/bvh_engine.lef and the pin order of",
        "flow/bvh_engine/pin_order.txt:",
    ]
    for entry in engines:
        lines.append(f"  {entry['instance']:<10} {entry['column']} column, {entry['row']} row, {entry['orient']}")
    lines += ["", "Each file with its size in bytes, the start of its SHA-256 and the command that made it:", ""]

    for path in files:
        note = notes / path.name
        if not note.is_file():
            raise CheckFailed(f"no command is recorded for {path}")
        command = note.read_text().strip()
        lines.append(f"{path.relative_to(handoff)}  {path.stat().st_size}  {checksum(path)[:16]}")
        lines.append(f"    {command}")
    output.write_text("\n".join(lines) + "\n")
    progress(f"wrote {output} with {len(files)} files")
    return 0


if __name__ == "__main__":
    main_wrapper(main)
