#!/usr/bin/env python3
# Merged GDS read back

import argparse
import re
import sys
from pathlib import Path

import klayout.db as db

parser = argparse.ArgumentParser()
parser.add_argument("--gds", type=Path, required=True)
parser.add_argument("--def", dest="def_file", type=Path, required=True, help="layout the GDS was streamed from")
parser.add_argument("--top", default="fujairah_its")
parser.add_argument("--allow-empty", default="fakeram", help="cells that may be empty")
arguments = parser.parse_args()


def say(text):
    print(f"gds_check: {text}", flush=True)


def verdict(passed, text):
    say(f"{'PASS' if passed else 'FAIL'} {text}")
    sys.exit(0 if passed else 1)


if not arguments.gds.is_file():
    verdict(False, f"{arguments.gds} is missing")
layout = db.Layout()
try:
    layout.read(str(arguments.gds))
except RuntimeError as error:
    verdict(False, f"{arguments.gds.name} cannot be read: {str(error).splitlines()[0]}")

# Check the top cell, its outline against the DEF's die, and the cells it places
text = arguments.def_file.read_text()
units = int(re.search(r"^UNITS\s+DISTANCE\s+MICRONS\s+(\d+)", text, re.M).group(1))
die = [int(value) / units for value in
       re.search(r"^DIEAREA\s*\(\s*(-?\d+)\s+(-?\d+)\s*\)\s*\(\s*(-?\d+)\s+(-?\d+)\s*\)", text, re.M).groups()]
components = int(re.search(r"^COMPONENTS\s+(\d+)", text, re.M).group(1))
problems = []
tops = [cell.name for cell in layout.top_cells()]
if tops != [arguments.top]:
    problems.append(f"top cells {tops}")
    verdict(False, f"{arguments.gds.name}: {'; '.join(problems)}")
top = layout.cell(arguments.top)
box = top.dbbox()
if box.left > die[0] + 0.001 or box.bottom > die[1] + 0.001 or box.right < die[2] - 0.5 or box.top < die[3] - 0.5 \
        or box.left < die[0] - 0.5 or box.bottom < die[1] - 0.5 or box.right > die[2] + 0.5 or box.top > die[3] + 0.5:
    problems.append(f"outline {box} against the die {die}")
# Count no vias, which are cells of their own in the GDS and no components
instances = sum(1 for instance in top.each_inst() if not layout.cell(instance.cell_index).name.startswith("VIA_"))
if instances != components:
    problems.append(f"{instances} placed cells, the DEF has {components} components")
empty = sorted({layout.cell(instance.cell_index).name for instance in top.each_inst()
                if layout.cell(instance.cell_index).is_empty()
                and not layout.cell(instance.cell_index).name.startswith(arguments.allow_empty)})
if empty:
    problems.append(f"{len(empty)} placed cells have no layout, such as {empty[:3]}")
layers = len([index for index in layout.layer_indexes() if not top.bbox_per_layer(index).empty()])
verdict(not problems, f"{arguments.gds.name}: top {arguments.top}, {box.width():.3f} x {box.height():.3f} um, "
        f"{instances} placed cells, {layers} layers drawn" + (f"; {'; '.join(problems)}" if problems else ""))
