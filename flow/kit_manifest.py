#!/usr/bin/env python3
# Manifest of the hand-off views kept out of the repository

import argparse
import hashlib
import re
import sys
from pathlib import Path

parser = argparse.ArgumentParser()
parser.add_argument("--manifest", type=Path, required=True)
parser.add_argument("--dir", type=Path, required=True, help="folder of the built views")
parser.add_argument("--write", nargs="+", metavar="VIEW", help="write the manifest of these views")
parser.add_argument("--title", default="", help="first line of a written manifest")
arguments = parser.parse_args()


def say(text):
    print(f"kit_manifest: {text}", flush=True)


def digest(path):
    md5 = hashlib.md5()
    with path.open("rb") as stream:
        for block in iter(lambda: stream.read(1 << 20), b""):
            md5.update(block)
    return md5.hexdigest()


# Write the MD5 and size of each view
if arguments.write:
    lines = [f"# {arguments.title}"]
    for name in arguments.write:
        path = arguments.dir / name
        if not path.is_file():
            say(f"FAIL {path} is missing")
            sys.exit(1)
        lines.append(f"{digest(path)}  {path.stat().st_size:>11}  {name}")
        say(f"{name}: {lines[-1].split()[0]}, {path.stat().st_size} bytes")
    arguments.manifest.parent.mkdir(parents=True, exist_ok=True)
    arguments.manifest.write_text("\n".join(lines) + "\n")
    say(f"wrote {arguments.manifest}, {len(lines) - 1} views")
    sys.exit(0)

# Compare each built view with its line of the manifest
if not arguments.manifest.is_file():
    say(f"FAIL {arguments.manifest} is missing")
    sys.exit(1)
problems = []
checked = 0
for number, line in enumerate(arguments.manifest.read_text().splitlines(), 1):
    if number == 1 and line.startswith("#"):
        continue
    match = re.fullmatch(r"([0-9a-f]{32})\s+(\d+)\s+(\S+)", line)
    if not match:
        problems.append(f"line {number} unparsed: {line!r}")
        continue
    expected, size, name = match.group(1), int(match.group(2)), match.group(3)
    path = arguments.dir / name
    if not path.is_file():
        problems.append(f"{name} was not built")
        continue
    actual = digest(path)
    checked += 1
    if actual != expected or path.stat().st_size != size:
        problems.append(f"{name} has MD5 {actual} and {path.stat().st_size} bytes, the manifest {expected} and {size}")
    else:
        say(f"{name}: {actual}, equal")
if checked == 0 and not problems:
    problems.append("the manifest lists no view")
for problem in problems:
    say(f"differs: {problem}")
if problems:
    say(f"FAIL {len(problems)} of the views in {arguments.manifest} differ or are missing")
    sys.exit(1)
say(f"PASS {checked} views in {arguments.dir} equal {arguments.manifest}")
