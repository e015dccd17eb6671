#!/usr/bin/env python3
# Largest difference of each timing model to flat timing

import argparse
import sys
from pathlib import Path

parser = argparse.ArgumentParser()
parser.add_argument("--work", type=Path, required=True, help="folder of the model_against_flat_MODE_CORNER.txt reports")
parser.add_argument("--modes", required=True)
parser.add_argument("--corners", required=True)
parser.add_argument("--out", type=Path, required=True)
arguments = parser.parse_args()

rows = []
problems = []
for mode in arguments.modes.split():
    for corner in arguments.corners.split():
        path = arguments.work / f"model_against_flat_{mode}_{corner}.txt"
        if not path.is_file():
            problems.append(f"{path.name} is missing")
            continue
        worst = {"setup": (0.0, "-"), "hold": (0.0, "-")}
        ports = set()
        for number, line in enumerate(path.read_text().splitlines(), 1):
            if line.startswith("#"):
                continue
            words = line.split()
            if len(words) != 6 or words[2] not in worst:
                problems.append(f"{path.name} line {number} unparsed: {line!r}")
                continue
            ports.add(words[0])
            difference = float(words[5])
            if abs(difference) > abs(worst[words[2]][0]):
                worst[words[2]] = (difference, words[0])
        if not ports:
            problems.append(f"{path.name} compares no port")
        rows.append((mode, corner.upper(), len(ports), *worst["setup"], *worst["hold"]))

# Write the table, largest difference first in each column
lines = [f"{'mode':8} {'corner':6} {'ports':>5} {'setup ps':>9} {'at port':16} {'hold ps':>9} {'at port':16}"]
for mode, corner, ports, setup, setup_port, hold, hold_port in rows:
    lines.append(f"{mode:8} {corner:6} {ports:5d} {setup:+9.2f} {setup_port:16} {hold:+9.2f} {hold_port:16}")
arguments.out.write_text("\n".join(lines) + "\n")
print("\n".join(f"model_table: {line}" for line in lines))
for problem in problems:
    print(f"model_table: FAIL {problem}")
if problems:
    sys.exit(1)
largest = max(max(abs(row[3]), abs(row[5])) for row in rows)
print(f"model_table: {len(rows)} models, largest difference {largest:.2f} ps")
