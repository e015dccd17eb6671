#!/usr/bin/env python3
# AXI transfers while the core is in reset

import directed
import simulation
from simulation import ROOT

CHECK = "axi-core-reset"
BENCH = ROOT / "tests/cases/axi_in_core_reset_tb.sv"

arguments = directed.arguments("axi_in_core_reset", period=True)


def body():
    simulation.say(CHECK, f"core_clk at {arguments.period_ns:.3f} ns")
    return directed.run(CHECK, arguments, BENCH, [f"+period_ns={arguments.period_ns}"],
                        "AXI RESET PASS", r"AXI RESET FAIL", neighbours=False)


simulation.main(CHECK, body, arguments.must_fail)
