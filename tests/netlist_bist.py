#!/usr/bin/env python3
# Memory BIST check on the netlist

import argparse
import json
from pathlib import Path

import simulation
from simulation import CheckError, ROOT, say

CHECK = "netlist-bist"

# Macros in the order of the BIST fail field, with the width of their words
MACROS = [("u_dev_cache.u_way0", 64), ("u_dev_cache.u_way1", 64), ("u_dev_cache.u_way2", 64),
          ("u_dev_cache.u_way3", 64), ("u_trans_cache.u_way0", 64), ("u_trans_cache.u_way1", 64),
          ("u_trans_cache.u_way2", 64), ("u_trans_cache.u_way3", 64), ("u_res_cache.u_way0", 64),
          ("u_res_cache.u_way1", 64), ("u_pending", 256)]

parser = argparse.ArgumentParser()
parser.add_argument("--simulator", required=True, help="command with {files}, {top} and {seed}")
parser.add_argument("--netlist", type=Path, required=True)
parser.add_argument("--work", type=Path, default=ROOT / "build/simchecks/netlist_bist")
parser.add_argument("--period-ns", type=float, default=1.0, help="core clock period of the runs")
parser.add_argument("--edit", type=Path, help="bad input: edits applied to a copy of the netlist")
parser.add_argument("--must-fail", help="pattern of the failure that the bad input must give")
parser.add_argument("--timeout", type=int, default=300)
arguments = parser.parse_args()


def bench():
    """The top-level testbench as the design description lists it."""
    design = json.loads((ROOT / "design.json").read_text())
    files = [ROOT / name for name in design["bench"]["files"]]
    missing = [str(path) for path in files if not path.is_file()]
    if missing:
        raise CheckError(f"bench files missing: {', '.join(missing)}")
    return design["bench"]["top"], [simulation.RTL_PACKAGE] + files


def body():
    arguments.work.mkdir(parents=True, exist_ok=True)
    netlist = arguments.netlist
    if not netlist.is_file():
        raise CheckError(f"netlist {netlist} is missing")
    say(CHECK, f"netlist {netlist}")
    if arguments.edit:
        netlist = simulation.edit_netlist(CHECK, netlist, arguments.edit, arguments.work / "edited.v")
    top, bench_files = bench()
    monitor = simulation.write_clock_monitor(top, arguments.work / "core_clock_monitor.sv")
    files = simulation.design_files(CHECK, netlist, arguments.work) + bench_files + [monitor]

    # one run with no fault, then one fault in each macro in turn
    runs = [("bist", ["+test=bist"])]
    for index, (macro, width) in enumerate(MACROS):
        bit = (7 * index + 5) % width
        runs.append((f"bist_fail_{index}", ["+test=bist_fail", f"+sram_fail={macro}", f"+sram_fail_bit={bit}"]))

    passed = True
    for name, plusargs in runs:
        log = arguments.work / f"{name}.log"
        status, output = simulation.simulate(CHECK, arguments.simulator, files, top, log,
                                             plusargs + [f"+period_ns={arguments.period_ns}"],
                                             timeout=arguments.timeout)
        result = simulation.verdict(CHECK, status, output, "BENCH PASS", r"BENCH FAIL|\[\d+\] check failed")
        expected = [line for line in output.splitlines() if "expected" in line and "BIST" in line]
        detail = expected[0].split(": ", 1)[-1] if expected else "pass and no fail bit expected"
        say(CHECK, f"{' '.join(plusargs)}: {'pass' if result else 'FAIL'} ({detail})")

        # check the period that the run simulated
        clock = simulation.read_clock(name, output)
        mismatch = simulation.period_failure(name, "over the run", clock["period_ps"], arguments.period_ns)
        if mismatch:
            simulation.failure_lines.append(mismatch)
            say(CHECK, f"  {mismatch}")
            result = False
        else:
            say(CHECK, f"{name}: core_clk simulated at {clock['period_ps'][0]} ps a cycle over {clock['rises']} cycles")
        passed &= result
    return passed


simulation.main(CHECK, body, arguments.must_fail)
