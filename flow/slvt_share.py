#!/usr/bin/env python3
"""SLVT share of the standard cells in a DEF."""

import argparse
import re
import sys

LIMIT_PCT = 35.0


def main():
    parser = argparse.ArgumentParser(description=__doc__)
    parser.add_argument("def_file")
    args = parser.parse_args()

    cells = 0
    slvt = 0
    in_components = False
    with open(args.def_file) as text:
        for line in text:
            if line.startswith("COMPONENTS"):
                in_components = True
                continue
            if line.startswith("END COMPONENTS"):
                break
            if not in_components:
                continue
            match = re.match(r"\s*-\s+\S+\s+(\S+)", line)
            if not match:
                continue
            master = match.group(1)
            flavour = re.search(r"_ASAP7_75t_(SL|L|R|SRAM)$", master)
            if not flavour or re.match(r"(TAPCELL|FILLER|DECAP)", master):
                continue
            cells += 1
            if flavour.group(1) == "SL":
                slvt += 1

    if not cells:
        print(f"slvt_share: no standard cells in {args.def_file}")
        return 1
    share = 100.0 * slvt / cells
    verdict = "within" if share <= LIMIT_PCT else "over"
    print(f"slvt_share: {slvt} of {cells} cells are SLVT, {share:.1f}%, {verdict} the limit of {LIMIT_PCT:.0f}%")
    return 0 if share <= LIMIT_PCT else 1


if __name__ == "__main__":
    sys.exit(main())
