#!/usr/bin/env python3
"""Routed nets whose wires do not join all their pins."""

import argparse
import sys
import time

import scan_wire
from scan_wire import NetGraph, ScanWireError, label, pin_shapes

STARTED = time.monotonic()


def say(text):
    print(f"route_opens: {text}", flush=True)


def main():
    parser = argparse.ArgumentParser(description=__doc__)
    parser.add_argument("--def", dest="def_file", required=True)
    parser.add_argument("--lef", action="append", required=True, help="technology, cell and macro LEFs")
    parser.add_argument("--out", required=True, help="file for the names of the open nets, one a line")
    parser.add_argument("--must-find", action="store_true", help="bad input: fail unless an open is found")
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
    if args.must_find:
        return 0 if opens else 1
    return 0


if __name__ == "__main__":
    sys.exit(main())
