#!/usr/bin/env python3
# Abstract LEF of the routed block

import argparse
import re
import sys
import time
from pathlib import Path

import klayout.db as db

parser = argparse.ArgumentParser()
parser.add_argument("--def", dest="def_file", type=Path, required=True, help="routed layout")
parser.add_argument("--lef", type=Path, action="append", required=True,
                    help="technology LEF first, then the cells' and macros' LEFs")
parser.add_argument("--out", type=Path, required=True)
parser.add_argument("--layers", default="M1 M2 M3 M4 M5 M6 M7 M8 M9", help="metal layers to obstruct")
parser.add_argument("--power-layer", default="M9", help="layer of the VDD and VSS pins")
arguments = parser.parse_args()
start = time.monotonic()


def say(text):
    print(f"abstract: {text}", flush=True)


def fail(text):
    say(f"ERROR {text}")
    sys.exit(2)


for path in [arguments.def_file] + arguments.lef:
    if not path.is_file():
        fail(f"{path} is missing")

# Width and spacing of each metal layer from the technology LEF
rules = {}
for name, body in re.findall(r"^LAYER\s+(\S+)\s*$(.*?)^END\s+\1", arguments.lef[0].read_text(), re.M | re.S):
    if "TYPE ROUTING" not in body:
        continue
    width = re.search(r"^\s*WIDTH\s+([\d.]+)\s*;", body, re.M)
    spacing = re.search(r"^\s*SPACING\s+([\d.]+)\s*;", body, re.M)
    table = re.search(r"SPACINGTABLE.*?WIDTH\s+[\d.]+\s+([\d.]+)", body, re.S)
    if width and (spacing or table):
        rules[name] = (float(width.group(1)), float((spacing or table).group(1)))
layers = arguments.layers.split()
missing = [layer for layer in layers if layer not in rules]
if missing:
    fail(f"no width or spacing for {', '.join(missing)} in {arguments.lef[0].name}")

# Read the layout with every shape of a layer on that layer, but the block's own pins apart
options = db.LoadLayoutOptions()
config = options.lefdef_config
config.lef_files = [str(path.resolve()) for path in arguments.lef]
config.read_lef_with_def = False
# Take every cell and macro as its LEF shapes, since the macros have no layout of their own
config.macro_resolution_mode = 1
config.dbu = 0.001
for switch in ("produce_routing", "produce_special_routing", "produce_via_geometry", "produce_pins",
               "produce_lef_pins", "produce_obstructions"):
    setattr(config, switch, True)
for switch in ("produce_labels", "produce_lef_labels", "produce_blockages", "produce_fills", "produce_regions",
               "produce_placement_blockages"):
    setattr(config, switch, False)
config.routing_suffix = ""
config.special_routing_suffix = ""
config.via_geometry_suffix = ""
config.lef_pins_suffix = ".CELLPIN"
config.obstructions_suffix = ".CELLOBS"
config.pins_suffix = ".PIN"
options.lefdef_config = config
layout = db.Layout()
layout.read(str(arguments.def_file), options)
top = layout.top_cell()
say(f"read {arguments.def_file.name} with {len(arguments.lef)} LEFs in {time.monotonic() - start:.0f} s")

# The block's pins, from the DEF itself, with name, direction and use
text = arguments.def_file.read_text()
die = re.search(r"^DIEAREA\s*\(\s*(-?\d+)\s+(-?\d+)\s*\)\s*\(\s*(-?\d+)\s+(-?\d+)\s*\)", text, re.M)
units = re.search(r"^UNITS\s+DISTANCE\s+MICRONS\s+(\d+)", text, re.M)
design = re.search(r"^DESIGN\s+(\S+)", text, re.M)
pins_section = re.search(r"^PINS\s+\d+\s*;(.*?)^END PINS", text, re.M | re.S)
if not (die and units and design and pins_section):
    fail(f"{arguments.def_file.name} lacks its DIEAREA, UNITS, DESIGN or PINS")
scale = 1.0 / int(units.group(1))
x0, y0, x1, y1 = (int(value) for value in die.groups())
pins = []
for entry in re.split(r"^\s*-\s+", pins_section.group(1), flags=re.M)[1:]:
    name = entry.split()[0]
    direction = re.search(r"\+\s*DIRECTION\s+(\w+)", entry)
    use = re.search(r"\+\s*USE\s+(\w+)", entry)
    shapes = []
    for port in re.split(r"\+\s*PORT", entry)[1:] or [entry]:
        placed = re.search(r"\+\s*(?:PLACED|FIXED|COVER)\s*\(\s*(-?\d+)\s+(-?\d+)\s*\)\s*(\w+)", port)
        if not placed:
            fail(f"pin {name} is not placed")
        px, py, orientation = int(placed.group(1)), int(placed.group(2)), placed.group(3)
        if orientation != "N":
            fail(f"pin {name} has orientation {orientation}; only N is written")
        for layer, ax, ay, bx, by in re.findall(
                r"\+\s*LAYER\s+(\S+)(?:\s+\w+\s+\d+)?\s*\(\s*(-?\d+)\s+(-?\d+)\s*\)\s*\(\s*(-?\d+)\s+(-?\d+)\s*\)", port):
            shapes.append((layer, px + int(ax), py + int(ay), px + int(bx), py + int(by)))
    if not shapes:
        fail(f"pin {name} has no shape")
    pins.append((name, direction.group(1) if direction else "INPUT", use.group(1) if use else "SIGNAL", shapes))
power = [pin for pin in pins if pin[2] in ("POWER", "GROUND")]
if {pin[0] for pin in power} != {"VDD", "VSS"}:
    fail(f"supply pins are {sorted(pin[0] for pin in power)}, expected VDD and VSS")
wrong = [pin[0] for pin in power if any(shape[0] != arguments.power_layer for shape in pin[3])]
if wrong:
    fail(f"{', '.join(wrong)} have shapes off {arguments.power_layer}")
say(f"{len(pins) - len(power)} signal pins, VDD and VSS on {arguments.power_layer}")


def region_of(name):
    """Every shape of a metal layer: wires, vias, the cells' and macros' pins and obstructions, and the
    block's pins. The reader may join two purposes in one layer, which it names NAME1;NAME2."""
    region = db.Region()
    wanted = {name, f"{name}.CELLPIN", f"{name}.CELLOBS", f"{name}.PIN"}
    for index in layout.layer_indexes():
        if wanted & set(layout.get_info(index).name.split(";")):
            region += db.Region(top.begin_shapes_rec(index))
    return region.merged()


def microns(value):
    return f"{value * scale:.3f}".rstrip("0").rstrip(".")


# Obstructions: each layer's metal, with gaps closed where no wire of the
# layer's own width would fit between two shapes at the layer's spacing,
# and cleared by that spacing round the block's pins of the layer
obstructions = {}
for layer in layers:
    width, spacing = rules[layer]
    metal = region_of(layer)
    grow = int(round((2 * spacing + width) / 2 / 0.001)) - 1
    closed = metal.sized(grow).sized(-grow)
    keep_out = db.Region()
    for _, _, _, shapes in pins:
        for shape_layer, ax, ay, bx, by in shapes:
            if shape_layer == layer:
                keep_out.insert(db.Box(ax, ay, bx, by))
    keep_out = keep_out.sized(int(round(spacing / 0.001)))
    blocked = (closed - keep_out) & db.Region(db.Box(x0, y0, x1, y1))
    boxes = blocked.decompose_trapezoids_to_region(db.Polygon.TD_htrapezoids)
    rectangles = []
    for polygon in boxes.each():
        if not polygon.is_box():
            fail(f"{layer}: a shape that is not a rectangle after decomposition")
        rectangles.append(polygon.bbox())
    obstructions[layer] = rectangles
    area = metal.area() * scale * scale
    say(f"{layer}: {metal.count()} merged shapes of {area:.0f} um2, closed below {2 * spacing + width:.3f} um gaps, "
        f"{len(rectangles)} rectangles of {blocked.area() * scale * scale:.0f} um2 "
        f"({100 * blocked.area() / ((x1 - x0) * (y1 - y0)):.1f}% of the die)")

# Write the macro
lines = ["VERSION 5.8 ;", 'BUSBITCHARS "[]" ;', 'DIVIDERCHAR "/" ;', "", f"MACRO {design.group(1)}",
         "  CLASS BLOCK ;", f"  ORIGIN {microns(-x0)} {microns(-y0)} ;", f"  FOREIGN {design.group(1)} 0 0 ;",
         f"  SIZE {microns(x1 - x0)} BY {microns(y1 - y0)} ;", "  SYMMETRY X Y ;"]
for name, direction, use, shapes in pins:
    lines += [f"  PIN {name}", f"    DIRECTION {direction} ;", f"    USE {use} ;"]
    if use in ("POWER", "GROUND"):
        lines.append("    SHAPE ABUTMENT ;")
    lines.append("    PORT")
    for shape_layer, ax, ay, bx, by in shapes:
        lines += [f"      LAYER {shape_layer} ;",
                  f"        RECT {microns(ax)} {microns(ay)} {microns(bx)} {microns(by)} ;"]
    lines += ["    END", f"  END {name}"]
lines.append("  OBS")
for layer in layers:
    if obstructions[layer]:
        lines.append(f"    LAYER {layer} ;")
        lines += [f"      RECT {microns(box.left)} {microns(box.bottom)} {microns(box.right)} {microns(box.top)} ;"
                  for box in obstructions[layer]]
lines += ["  END", f"END {design.group(1)}", "", "END LIBRARY", ""]
arguments.out.parent.mkdir(parents=True, exist_ok=True)
arguments.out.write_text("\n".join(lines))
say(f"wrote {arguments.out} ({len(pins)} pins, {sum(len(boxes) for boxes in obstructions.values())} obstruction "
    f"rectangles) in {time.monotonic() - start:.0f} s")
