#!/usr/bin/env python3
# TAP update edges

import directed
import simulation
from simulation import ROOT

CHECK = "tap-update-edge"
BENCH = ROOT / "tests/cases/tap_update_edge_tb.sv"

arguments = directed.arguments("tap_update_edge", period=True)


def body():
    simulation.say(CHECK, f"core_clk at {arguments.period_ns:.3f} ns")
    return directed.run(CHECK, arguments, BENCH, [f"+period_ns={arguments.period_ns}"],
                        "TAP UPDATE PASS", r"TAP UPDATE FAIL")


simulation.main(CHECK, body, arguments.must_fail)
