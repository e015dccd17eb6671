#!/usr/bin/env python3
# Pending line whose fetch failed

import directed
import simulation
from simulation import ROOT

CHECK = "fetch-error-kept"
BENCH = ROOT / "tests/cases/pending_fetch_error_tb.sv"

arguments = directed.arguments("pending_fetch_error")


def body():
    return directed.run(CHECK, arguments, BENCH, [], "FETCH ERROR PASS", r"FETCH ERROR FAIL")


simulation.main(CHECK, body, arguments.must_fail)
