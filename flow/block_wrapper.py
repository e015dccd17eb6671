#!/usr/bin/env python3
# Top module with one instance of the block, for timing the block's views

import argparse
import re
import sys
from pathlib import Path

parser = argparse.ArgumentParser()
parser.add_argument("--netlist", type=Path, required=True, help="netlist whose top module gives the ports")
parser.add_argument("--module", default="fujairah_its")
parser.add_argument("--top", default="fujairah_its_top")
parser.add_argument("--out", type=Path, required=True)
arguments = parser.parse_args()

# Read the port declarations of the block's module
text = arguments.netlist.read_text() if arguments.netlist.is_file() else sys.exit(f"block_wrapper: {arguments.netlist} is missing")
module = re.search(r"^module\s+%s\s*\((.*?)\);(.*?)^endmodule" % re.escape(arguments.module), text, re.M | re.S)
if not module:
    sys.exit(f"block_wrapper: no module {arguments.module} in {arguments.netlist}")
declarations = re.findall(r"^\s*(input|output|inout)\s*(\[\d+:\d+\])?\s*([\w\s,]+);", module.group(2), re.M)
ports = [(direction, width or "", name.strip()) for direction, width, names in declarations
         for name in names.split(",") if name.strip()]
order = [name.strip() for name in module.group(1).split(",")]
if sorted(order) != sorted(name for _, _, name in ports):
    sys.exit(f"block_wrapper: the port list of {arguments.module} and its declarations differ")

# Write the top with the block's ports passed straight through
lines = [f"module {arguments.top} ({', '.join(order)});"]
lines += [f"  {direction} {width + ' ' if width else ''}{name};" for direction, width, name in ports]
lines.append(f"  {arguments.module} u_block (")
lines.append(",\n".join(f"    .{name}({name})" for name in order))
lines += ["  );", "endmodule", ""]
arguments.out.parent.mkdir(parents=True, exist_ok=True)
arguments.out.write_text("\n".join(lines))
print(f"block_wrapper: {arguments.out.name}, {len(ports)} ports of {arguments.module}")
