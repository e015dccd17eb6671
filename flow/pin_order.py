#!/usr/bin/env python3
# Pin order of the north and south edges, west to east

import argparse
import csv
import re
import sys
from pathlib import Path

parser = argparse.ArgumentParser()
parser.add_argument("--def", dest="def_file", type=Path, help="placed layout whose pins are written")
parser.add_argument("--north", type=Path, required=True, help="pin order for the root complex")
parser.add_argument("--south", type=Path, required=True, help="pin order for the mesh stop")
parser.add_argument("--title", help="first line, a comment")
parser.add_argument("--check-lef", type=Path, help="read the two files back against this abstract's pins")
arguments = parser.parse_args()
FIELDS = ["pin", "direction", "layer", "offset_um"]


def say(text):
    print(f"pin_order: {text}", flush=True)


def fail(text):
    say(f"ERROR {text}")
    sys.exit(2)


def def_pins(path):
    """Each signal pin's direction, layer and centre in um, and the die."""
    if not path.is_file():
        fail(f"{path} is missing")
    text = path.read_text()
    units = int(re.search(r"^UNITS\s+DISTANCE\s+MICRONS\s+(\d+)", text, re.M).group(1))
    die = [int(value) / units for value in
           re.search(r"^DIEAREA\s*\(\s*(-?\d+)\s+(-?\d+)\s*\)\s*\(\s*(-?\d+)\s+(-?\d+)\s*\)", text, re.M).groups()]
    section = re.search(r"^PINS\s+\d+\s*;(.*?)^END PINS", text, re.M | re.S)
    if not section:
        fail(f"{path.name} has no PINS")
    pins = {}
    for entry in re.split(r"^\s*-\s+", section.group(1), flags=re.M)[1:]:
        name = entry.split()[0]
        if re.search(r"\+\s*USE\s+(POWER|GROUND)", entry):
            continue
        direction = re.search(r"\+\s*DIRECTION\s+(\w+)", entry).group(1)
        shape = re.search(r"\+\s*LAYER\s+(\S+)(?:\s+\w+\s+\d+)?\s*\(\s*(-?\d+)\s+(-?\d+)\s*\)\s*\(\s*(-?\d+)\s+(-?\d+)\s*\)", entry)
        placed = re.search(r"\+\s*(?:PLACED|FIXED)\s*\(\s*(-?\d+)\s+(-?\d+)\s*\)\s*(\w+)", entry)
        if not shape or not placed:
            fail(f"pin {name} has no placed shape")
        if placed.group(3) != "N":
            fail(f"pin {name} has orientation {placed.group(3)}")
        ax, ay, bx, by = (int(value) for value in shape.groups()[1:])
        x = (int(placed.group(1)) + (ax + bx) / 2) / units
        y = (int(placed.group(2)) + (ay + by) / 2) / units
        pins[name] = (direction, shape.group(1), x, y)
    return pins, die


def lef_pins(path):
    """Each pin's direction, first layer and the centre of its first shape, from a LEF macro."""
    if not path.is_file():
        fail(f"{path} is missing")
    text = path.read_text()
    die = re.search(r"^\s*SIZE\s+([\d.]+)\s+BY\s+([\d.]+)\s*;", text, re.M)
    pins = {}
    for name, body in re.findall(r"^\s*PIN\s+(\S+)\s*$(.*?)^\s*END\s+\1\s*$", text, re.M | re.S):
        if re.search(r"USE\s+(POWER|GROUND)", body):
            continue
        direction = re.search(r"DIRECTION\s+(\w+)", body).group(1)
        layer = re.search(r"LAYER\s+(\S+)\s*;", body).group(1)
        ax, ay, bx, by = (float(value) for value in re.search(r"RECT\s+(\S+)\s+(\S+)\s+(\S+)\s+(\S+)\s*;", body).groups())
        pins[name] = (direction, layer, (ax + bx) / 2, (ay + by) / 2)
    return pins, [0.0, 0.0, float(die.group(1)), float(die.group(2))]


def edges(pins, die):
    north = sorted((x, name) for name, (_, _, x, y) in pins.items() if abs(y - die[3]) < 0.5)
    south = sorted((x, name) for name, (_, _, x, y) in pins.items() if abs(y - die[1]) < 0.5)
    return [name for _, name in north], [name for _, name in south]


if arguments.def_file:
    pins, die = def_pins(arguments.def_file)
    for path, names, side, neighbour in ((arguments.north, edges(pins, die)[0], "north", "root complex"),
                                         (arguments.south, edges(pins, die)[1], "south", "mesh stop")):
        path.parent.mkdir(parents=True, exist_ok=True)
        with path.open("w", newline="") as stream:
            if arguments.title:
                stream.write(f"# {arguments.title}\n")
            writer = csv.writer(stream)
            writer.writerow(FIELDS)
            for name in names:
                direction, layer, x, _ = pins[name]
                writer.writerow([name, direction.lower(), layer, f"{x - die[0]:.3f}"])
        say(f"{side} edge, {neighbour}: {len(names)} pins to {path}")

if arguments.check_lef:
    pins, die = lef_pins(arguments.check_lef)
    north, south = edges(pins, die)
    problems = []
    for path, expected, side in ((arguments.north, north, "north"), (arguments.south, south, "south")):
        if not path.is_file():
            fail(f"{path} is missing")
        with path.open(newline="") as stream:
            rows = list(csv.DictReader(line for line in stream if not line.startswith("#")))
        if not rows or list(rows[0]) != FIELDS:
            problems.append(f"{path.name}: columns are not {', '.join(FIELDS)}")
            continue
        names = [row["pin"] for row in rows]
        if names != expected:
            first = next((i for i, (a, b) in enumerate(zip(names, expected)) if a != b), min(len(names), len(expected)))
            problems.append(f"{path.name}: order differs from the abstract's {side} edge at row {first + 1} "
                            f"({len(names)} rows, {len(expected)} pins)")
        offsets = [float(row["offset_um"]) for row in rows]
        if offsets != sorted(offsets):
            problems.append(f"{path.name}: offsets do not rise from west to east")
        for row in rows:
            direction, layer, x, _ = pins.get(row["pin"], ("-", "-", float("nan"), 0.0))
            if (row["direction"], row["layer"]) != (direction.lower(), layer) or abs(float(row["offset_um"]) - x) > 0.0015:
                problems.append(f"{path.name}: {row['pin']} is {row['direction']} {row['layer']} {row['offset_um']}, "
                                f"the abstract has {direction.lower()} {layer} {x:.3f}")
    for problem in problems[:10]:
        say(f"  {problem}")
    say(f"{'FAIL' if problems else 'PASS'} {arguments.north.name} and {arguments.south.name} against "
        f"{arguments.check_lef.name}: {len(north)} north and {len(south)} south pins"
        + (f", {len(problems)} differences" if problems else ""))
    sys.exit(1 if problems else 0)
