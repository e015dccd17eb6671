#!/usr/bin/env python3
# Ports closed in reset

import argparse
from pathlib import Path

import simulation
from simulation import CheckError, ROOT, say

CHECK = "ports-in-reset"
BENCH = ROOT / "tests/cases/ports_in_reset_tb.sv"
TOP = "ports_in_reset_tb"

parser = argparse.ArgumentParser()
parser.add_argument("--simulator", required=True, help="command with {files}, {top} and {seed}")
parser.add_argument("--rtl", type=Path, default=ROOT / "rtl", help="folder of the RTL sources")
parser.add_argument("--period-ns", type=float, default=1.0, help="core_clk period")
parser.add_argument("--work", type=Path, default=ROOT / "build/simchecks/ports_in_reset")
parser.add_argument("--must-fail", help="pattern of the failure that the bad input must give")
parser.add_argument("--timeout", type=int, default=300)
arguments = parser.parse_args()


def body():
    arguments.work.mkdir(parents=True, exist_ok=True)
    package = arguments.rtl / "its_pkg.sv"
    if not package.is_file():
        raise CheckError(f"{package} is missing")
    others = sorted(path for path in arguments.rtl.glob("*.sv") if path != package)
    say(CHECK, f"RTL {arguments.rtl}: {len(others) + 1} sources, core_clk at {arguments.period_ns:.3f} ns")
    files = [package] + others + simulation.macro_models() + [simulation.SEQUENTIAL_MODELS, BENCH]
    log = arguments.work / "ports_in_reset.log"
    status, output = simulation.simulate(CHECK, arguments.simulator, files, TOP, log,
                                         [f"+period_ns={arguments.period_ns}"], timeout=arguments.timeout)
    for line in output.splitlines():
        if line.startswith("["):
            say(CHECK, f"  {line}")
    return simulation.verdict(CHECK, status, output, "PORTS PASS", r"PORTS FAIL")


simulation.main(CHECK, body, arguments.must_fail)
