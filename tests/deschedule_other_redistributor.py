#!/usr/bin/env python3
# Descheduled update from another redistributor

import directed
import simulation
from simulation import ROOT

CHECK = "deschedule-ack"
BENCH = ROOT / "tests/cases/deschedule_other_redistributor_tb.sv"

arguments = directed.arguments("deschedule_other_redistributor")


def body():
    return directed.run(CHECK, arguments, BENCH, [], "DESCHEDULE PASS", r"DESCHEDULE FAIL")


simulation.main(CHECK, body, arguments.must_fail)
