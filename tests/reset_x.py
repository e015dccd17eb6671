#!/usr/bin/env python3
# Four-state reset check

import argparse
import shutil
import subprocess
from pathlib import Path

import simulation
from simulation import CheckError, ROOT, say

CHECK = "reset-x"
BENCH = ROOT / "tests/cases/reset_x_tb.sv"

parser = argparse.ArgumentParser()
parser.add_argument("--simulator", required=True, help="command with {files}, {top} and {seed}")
parser.add_argument("--netlist", type=Path, help="scan-stitched netlist, run when it exists")
parser.add_argument("--work", type=Path, default=ROOT / "build/simchecks/reset_x")
parser.add_argument("--orders", default="tap,core,reg reg,tap,core core,reg,tap",
                    help="release orders of the three resets, one run each")
parser.add_argument("--skip-rtl", action="store_true")
parser.add_argument("--rtl-patch", type=Path, help="bad input: a patch applied to a copy of the RTL")
parser.add_argument("--netlist-edit", type=Path, help="bad input: edits applied to a copy of the netlist")
parser.add_argument("--must-fail", help="pattern of the failure that the bad input must give")
parser.add_argument("--timeout", type=int, default=300)
arguments = parser.parse_args()


def patched_rtl(patch):
    """Copy the RTL and apply a patch to the copy."""
    if not patch.is_file():
        raise CheckError(f"patch {patch} is missing")
    copy = arguments.work / "patched"
    shutil.rmtree(copy, ignore_errors=True)
    shutil.copytree(ROOT / "rtl", copy / "rtl")
    result = subprocess.run(["patch", "-p1", "--forward", "--no-backup-if-mismatch", "-i", str(patch.resolve())],
                            cwd=copy, stdout=subprocess.PIPE, stderr=subprocess.STDOUT, text=True)
    if result.returncode != 0:
        raise CheckError(f"{patch.name} does not apply to the RTL\n{result.stdout}")
    say(CHECK, f"bad input {patch.name} applied to a copy of the RTL")
    package = copy / "rtl/its_pkg.sv"
    others = sorted(path for path in (copy / "rtl").glob("*.sv") if path != package)
    return [package] + others + simulation.macro_models() + [simulation.SEQUENTIAL_MODELS]


def run_design(label, files):
    passed = True
    for order in arguments.orders.split():
        log = arguments.work / f"{label}_{order.replace(',', '_')}.log"
        status, output = simulation.simulate(CHECK, arguments.simulator, files + [BENCH], "reset_x_tb", log,
                                             [f"+order={order}"], timeout=arguments.timeout)
        result = simulation.verdict(CHECK, status, output, "RESET-X PASS", r"RESET-X FAIL")
        say(CHECK, f"{label}, release order {order}: {'pass' if result else 'FAIL'}")
        passed &= result
    return passed


def body():
    arguments.work.mkdir(parents=True, exist_ok=True)
    passed = True

    # RTL
    if arguments.skip_rtl:
        say(CHECK, "RTL not run")
    elif arguments.rtl_patch:
        passed &= run_design("rtl_patched", patched_rtl(arguments.rtl_patch))
    else:
        passed &= run_design("rtl", simulation.design_files(CHECK, None, arguments.work))

    # scan-stitched netlist
    netlist = arguments.netlist
    if arguments.netlist_edit:
        if netlist is None:
            raise CheckError("a netlist edit needs --netlist")
        netlist = simulation.edit_netlist(CHECK, netlist, arguments.netlist_edit, arguments.work / "edited.v")
    if netlist is None:
        say(CHECK, "netlist not run: none given")
    elif not netlist.is_file():
        raise CheckError(f"the netlist {netlist} does not exist")
    else:
        say(CHECK, f"netlist {netlist}")
        passed &= run_design("netlist", simulation.design_files(CHECK, netlist, arguments.work))
    return passed


simulation.main(CHECK, body, arguments.must_fail)
