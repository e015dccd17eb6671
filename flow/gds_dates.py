#!/usr/bin/env python3
# GDS copy with fixed dates

import argparse
import struct
import sys
from pathlib import Path

parser = argparse.ArgumentParser()
parser.add_argument("--gds", type=Path, required=True)
parser.add_argument("--out", type=Path, required=True)
arguments = parser.parse_args()

# The stream writer stamps the library and every cell with the time of the
# merge, so two builds of one layout differ in those bytes alone. Zero them
# to let the view be compared by its MD5.
DATED = {0x0102: "library", 0x0502: "cell"}

data = bytearray(arguments.gds.read_bytes())
position = 0
ended = False
counts = {"library": 0, "cell": 0}
while position < len(data):
    if position + 4 > len(data):
        sys.exit(f"gds_dates: ERROR {arguments.gds} ends inside a record header at byte {position}")
    length, kind = struct.unpack_from(">HH", data, position)
    if length < 4 or position + length > len(data):
        sys.exit(f"gds_dates: ERROR record of length {length} at byte {position} of {arguments.gds}")
    if kind in DATED:
        if length != 28:
            sys.exit(f"gds_dates: ERROR dated record of length {length} at byte {position}")
        data[position + 4:position + 28] = bytes(24)
        counts[DATED[kind]] += 1
    position += length
    if kind == 0x0400:
        ended = True
        break

# Only padding may follow the end of the library
if counts["library"] != 1 or not ended or any(data[position:]):
    sys.exit(f"gds_dates: ERROR {arguments.gds}: {counts['library']} library headers, "
             f"end of library {'at byte ' + str(position) if ended else 'missing'}, {len(data)} bytes")
arguments.out.write_bytes(data)
print(f"gds_dates: {arguments.out}: dates of the library and {counts['cell']} cells set to zero")
