#!/usr/bin/env python3
# Doorbell rule of the command unit

import argparse
from pathlib import Path

import simulation
from simulation import CheckError, ROOT, say

CHECK = "doorbell-once"
BENCH = ROOT / "tests/cases/doorbell_once_tb.sv"
TOP = "doorbell_once_tb"

parser = argparse.ArgumentParser()
parser.add_argument("--simulator", required=True, help="command with {files}, {top} and {seed}")
parser.add_argument("--rtl", type=Path, default=ROOT / "rtl", help="folder of the RTL sources")
parser.add_argument("--work", type=Path, default=ROOT / "build/simchecks/doorbell_once")
parser.add_argument("--must-fail", help="pattern of the failure that the bad input must give")
parser.add_argument("--timeout", type=int, default=300)
arguments = parser.parse_args()


def body():
    arguments.work.mkdir(parents=True, exist_ok=True)
    files = [arguments.rtl / "its_pkg.sv", arguments.rtl / "its_command.sv"]
    for path in files:
        if not path.is_file():
            raise CheckError(f"{path} is missing")
    say(CHECK, f"command unit from {arguments.rtl}")
    log = arguments.work / "doorbell_once.log"
    status, output = simulation.simulate(CHECK, arguments.simulator, files + [BENCH], TOP, log)
    for line in output.splitlines():
        if line.startswith("["):
            say(CHECK, f"  {line}")
    return simulation.verdict(CHECK, status, output, "DOORBELL PASS", r"DOORBELL FAIL")


simulation.main(CHECK, body, arguments.must_fail)
