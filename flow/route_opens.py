#!/usr/bin/env python3
"""Routed nets whose wires do not join all their pins."""

import argparse
import re
import sys
import time

import scan_wire
from scan_wire import NetGraph, ScanWireError, label, pin_shapes

STARTED = time.monotonic()

# Widest gap between a wire's end and a via of its own net on the same track
# that the patch closes, in DEF units: two M2 pitches
PATCH_GAP = 72
SEGMENT = re.compile(r"^(\s*(?:\+ ROUTED|NEW) (\S+) )\( (-?\d+) (-?\d+) \) \( (-?\d+|\*) (-?\d+|\*) \)(\s*;?\s*)$")


def say(text):
    print(f"route_opens: {text}", flush=True)


def net_block(lines, name):
    """First and last line of a net's statement in the NETS section."""
    start = None
    for index, line in enumerate(lines):
        if start is None:
            if line.startswith(f"    - {name} "):
                start = index
        elif line.rstrip().endswith(";"):
            return start, index
    raise ValueError(f"net {name} is not in the DEF")


def on_segment(layer, x, y, segments, skip=None):
    """Whether a point lies on a wire of the layer, other than the one skipped."""
    for index, (segment_layer, x1, y1, x2, y2) in enumerate(segments):
        if index != skip and segment_layer == layer and min(x1, x2) <= x <= max(x1, x2) and min(y1, y2) <= y <= max(y1, y2):
            return True
    return False


def patch_gaps(lines, name, net):
    """Extend each wire end that joins nothing to the nearest via of the net on
    the same track, where no wire of its layer lies between them."""
    cuts = {(layer, x, y) for x, y, lower, upper in net["cuts"] for layer in (lower, upper)}
    segments = list(net["segments"])
    first, last = net_block(lines, name)
    patched = 0
    for index in range(first, last + 1):
        match = SEGMENT.match(lines[index])
        if not match:
            continue
        head, layer, x1, y1, x2, y2, tail = match.groups()
        x1, y1 = int(x1), int(y1)
        across = y2 == "*"
        x2 = int(x2) if across else x1
        y2 = y1 if across else int(y2)
        own = segments.index((layer, x1, y1, x2, y2))
        ends = [(x1, y1), (x2, y2)]
        for end, (x, y) in enumerate(ends):
            if (layer, x, y) in cuts or on_segment(layer, x, y, segments, skip=own):
                continue
            # the nearest via on the track, with no wire of the layer between
            near = sorted((abs(via_x - x) + abs(via_y - y), via_x, via_y) for via_layer, via_x, via_y in cuts
                          if via_layer == layer and (via_y == y if across else via_x == x))
            for gap, via_x, via_y in near:
                if not 0 < gap <= PATCH_GAP:
                    continue
                step = ((via_x > x) - (via_x < x), (via_y > y) - (via_y < y))
                between = [(x + step[0] * offset, y + step[1] * offset) for offset in range(1, gap)]
                if not any(on_segment(layer, point_x, point_y, segments) for point_x, point_y in between):
                    ends[end] = (via_x, via_y)
                    patched += 1
                break
        (x1, y1), (x2, y2) = ends
        second = f"( {x2} * )" if across else f"( * {y2} )"
        lines[index] = f"{head}( {x1} {y1} ) {second}{tail}"
    return patched


def main():
    parser = argparse.ArgumentParser(description=__doc__)
    parser.add_argument("--def", dest="def_file", required=True)
    parser.add_argument("--lef", action="append", required=True, help="technology, cell and macro LEFs")
    parser.add_argument("--out", required=True, help="file for the names of the open nets, one a line")
    parser.add_argument("--must-find", action="store_true", help="bad input: fail unless an open is found")
    parser.add_argument("--patch", help="write the DEF with each wire that stops short of its via extended to it")
    args = parser.parse_args()

    scan_wire.KEEP_ALL_GEOMETRY = True
    try:
        library = scan_wire.read_lef(args.lef)
        layout = scan_wire.read_def(args.def_file, library)
    except Exception as error:
        say(f"ERROR {type(error).__name__}: {error}")
        return 2

    # Trace every routed signal net with two or more pins on its wires and vias
    checked = 0
    opens = []
    for name, net in sorted(layout["nets"].items()):
        if net["use"] in ("POWER", "GROUND") or not net["routed"] or len(net["pins"]) < 2:
            continue
        pins = [(label(*pin), pin_shapes(layout, library, *pin)) for pin in net["pins"]]
        try:
            NetGraph(name, net, pins)
        except ScanWireError as error:
            opens.append(name)
            say(f"open: {error}")
        checked += 1
        if checked % 10000 == 0:
            say(f"  {checked} nets traced")

    with open(args.out, "w") as file:
        file.write("".join(f"{name}\n" for name in opens))
    say(f"{checked} routed nets traced in {time.monotonic() - STARTED:.0f} s, {len(opens)} open")

    # Close the gaps of the open nets, and trace them again on the patched wires
    if args.patch:
        with open(args.def_file) as file:
            lines = file.read().split("\n")
        for name in opens:
            count = patch_gaps(lines, name, layout["nets"][name])
            say(f"patch: net {name}, {count} wire ends extended to a via")
        with open(args.patch, "w") as file:
            file.write("\n".join(lines))
        patched = scan_wire.read_def(args.patch, library)
        still = []
        for name in opens:
            net = patched["nets"][name]
            pins = [(label(*pin), pin_shapes(patched, library, *pin)) for pin in net["pins"]]
            try:
                NetGraph(name, net, pins)
            except ScanWireError as error:
                still.append(name)
                say(f"patch: still open: {error}")
        say(f"patch: wrote {args.patch}, {len(opens) - len(still)} of {len(opens)} open nets joined")
        if still:
            return 1
    if args.must_find:
        return 0 if opens else 1
    return 0


if __name__ == "__main__":
    sys.exit(main())
