"""Release digests of the routed levels"""

import argparse
import hashlib
import os
import re
import sys

LINE = re.compile(r"^([0-9a-f]{64})  (\S+)$")


def file_digest(path):
    digest = hashlib.sha256()
    with open(path, "rb") as stream:
        for chunk in iter(lambda: stream.read(1 << 20), b""):
            digest.update(chunk)
    return digest.hexdigest()


def read_digests(path):
    entries = []
    with open(path) as stream:
        for number, line in enumerate(stream, 1):
            text = line.rstrip("\n")
            if not text.strip() or text.startswith("#"):
                continue
            match = LINE.match(text)
            if not match:
                raise ValueError(f"{path} line {number} can't be read: {text!r}")
            entries.append((match.group(2), match.group(1)))
    if not entries:
        raise ValueError(f"{path} names no file")
    return entries


def write(arguments):
    lines = []
    for name in arguments.files:
        path = os.path.join(arguments.root, name)
        print(f"digests: reading {path}", flush=True)
        lines.append(f"{file_digest(path)}  {name}\n")
    with open(arguments.digests, "w") as stream:
        stream.write("# SHA-256 of the released layouts, checked before any ECO edit\n")
        stream.writelines(lines)
    print(f"digests: wrote {len(lines)} digests to {arguments.digests}")
    return 0


def check(arguments):
    try:
        entries = read_digests(arguments.digests)
    except (OSError, ValueError) as error:
        print(f"FAIL digests: {error}")
        return 1
    failed = 0
    for name, expected in entries:
        path = os.path.join(arguments.root, name)
        if not os.path.isfile(path):
            print(f"FAIL digests_{name}: {path} is missing")
            failed += 1
            continue
        print(f"digests: reading {path}", flush=True)
        found = file_digest(path)
        if found == expected:
            print(f"PASS digests_{name}: {found}")
        else:
            print(f"FAIL digests_{name}: {found} against the released {expected}")
            failed += 1
    if failed:
        print(f"FAIL digests: {failed} of {len(entries)} files differ from {arguments.digests}")
        return 1
    print(f"PASS digests: all {len(entries)} files match {arguments.digests}")
    return 0


def main():
    parser = argparse.ArgumentParser(description=__doc__)
    commands = parser.add_subparsers(dest="command", required=True)
    writer = commands.add_parser("write", help="record the digests of the given files")
    writer.add_argument("digests")
    writer.add_argument("files", nargs="+", help="paths from the root, as they are recorded")
    writer.add_argument("--root", default=".")
    checker = commands.add_parser("check", help="compare the files with the recorded digests")
    checker.add_argument("digests")
    checker.add_argument("--root", default=".", help="folder that the recorded paths start from")
    arguments = parser.parse_args()
    return write(arguments) if arguments.command == "write" else check(arguments)


if __name__ == "__main__":
    sys.exit(main())
