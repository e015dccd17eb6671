#!/usr/bin/env python3
# Start wires of nets left open

import argparse
import re
import sys
from pathlib import Path

parser = argparse.ArgumentParser()
parser.add_argument("--start", type=Path, required=True, help="DEF of the layout the edit started from")
parser.add_argument("--routed", type=Path, required=True, help="DEF after the edit's routing")
parser.add_argument("--nets", type=Path, required=True, help="nets to take back, one a line")
parser.add_argument("--touched", type=Path, required=True, help="nets of the edit, one a line")
parser.add_argument("--out", type=Path, required=True)
arguments = parser.parse_args()


def fail(text):
    print(f"restore_wires: ERROR {text}", flush=True)
    sys.exit(2)


def net_entries(text, path):
    """Each regular net's statement, by name, with its place in the text."""
    start = text.find("\nNETS ")
    end = text.find("\nEND NETS", start)
    if start < 0 or end < 0:
        fail(f"{path} has no NETS section")
    entries = {}
    for match in re.finditer(r"^    - (\S+) .*?;[ \t]*$", text[start:end], re.M | re.S):
        entries[match.group(1)] = (start + match.start(), start + match.end(), match.group(0))
    return entries


# Read the layouts and the lists
for path in (arguments.start, arguments.routed, arguments.nets, arguments.touched):
    if not path.is_file():
        fail(f"{path} is missing")
names = [line.strip() for line in arguments.nets.read_text().splitlines() if line.strip()]
touched = {line.strip() for line in arguments.touched.read_text().splitlines() if line.strip()}
start_text = arguments.start.read_text()
routed_text = arguments.routed.read_text()
start_nets = net_entries(start_text, arguments.start)
routed_nets = net_entries(routed_text, arguments.routed)
print(f"restore_wires: {len(routed_nets)} nets in {arguments.routed.name}, {len(names)} to take back", flush=True)

# Take back only untouched nets whose pins are as they were
pieces = []
last = 0
for name in sorted(names, key=lambda net: routed_nets.get(net, (0,))[0]):
    if name in touched:
        fail(f"{name} is a net of the edit, which the router must route")
    if name not in start_nets or name not in routed_nets:
        fail(f"{name} is not in both layouts")
    start_pins = start_nets[name][2].split("+")[0].split()
    routed_pins = routed_nets[name][2].split("+")[0].split()
    if start_pins != routed_pins:
        fail(f"{name} has other pins than at the start")
    first, end, _ = routed_nets[name]
    pieces.append(routed_text[last:first])
    pieces.append(start_nets[name][2])
    last = end
    print(f"restore_wires: {name} takes back its start wires", flush=True)
pieces.append(routed_text[last:])
arguments.out.write_text("".join(pieces))
print(f"restore_wires: wrote {arguments.out}", flush=True)
