#!/usr/bin/env python3
# Netlist damage for a planted fault

import argparse
import os
import sys
from pathlib import Path

sys.path.insert(0, str(Path(__file__).resolve().parent.parent))
import simulation
from simulation import CheckError, say

CHECK = "edit-netlist"

parser = argparse.ArgumentParser()
parser.add_argument("netlist", type=Path, help="built netlist, damaged in place")
parser.add_argument("edit", type=Path, help="edit file in the form that tests/simulation.py reads")
arguments = parser.parse_args()

# Write beside the netlist and rename, so that a file linked from another
# build folder is replaced rather than written through.
try:
    target = arguments.netlist.with_name(arguments.netlist.name + ".edited")
    simulation.edit_netlist(CHECK, arguments.netlist, arguments.edit, target)
    os.replace(target, arguments.netlist)
except CheckError as error:
    say(CHECK, f"ERROR {error}")
    sys.exit(2)
say(CHECK, f"{arguments.netlist} damaged by {arguments.edit.name}")
