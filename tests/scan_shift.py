#!/usr/bin/env python3
# Scan shift check

import argparse
import re
from pathlib import Path

import simulation
from simulation import CheckError, ROOT, say

CHECK = "scan-shift"
BENCH = ROOT / "tests/cases/scan_shift_tb.sv"

parser = argparse.ArgumentParser()
parser.add_argument("--simulator", required=True, help="command with {files}, {top} and {seed}")
parser.add_argument("--netlist", type=Path, required=True, help="scan-stitched or placed netlist")
parser.add_argument("--chains", type=Path, help="chain description; default scan_chains.txt beside the netlist")
parser.add_argument("--work", type=Path, default=ROOT / "build/simchecks/scan_shift")
parser.add_argument("--skews", default="1.0 -1.0",
                    help="reg_clk delays after core_clk in ns, one run each; lockup latches are needed for both signs")
parser.add_argument("--edit", type=Path, help="bad input: edits applied to a copy of the netlist")
parser.add_argument("--must-fail", help="pattern of the failure that the bad input must give")
parser.add_argument("--timeout", type=int, default=300)
arguments = parser.parse_args()


def read_chains(path):
    """Flops of each chain in shift order, and the lockup latches between them."""
    if not path.is_file():
        raise CheckError(f"chain description {path} is missing")
    flops = {}
    lockups = {}
    for number, line in enumerate(path.read_text().splitlines(), 1):
        if not line.strip() or line.startswith("#"):
            continue
        words = line.split()
        if len(words) == 4 and words[1].isdigit():
            chain, position = int(words[0]), int(words[1])
            flops.setdefault(chain, [])
            if position != len(flops[chain]):
                raise CheckError(f"{path.name}:{number}: chain {chain} position {position} out of order")
            flops[chain].append((words[2], words[3]))
        elif len(words) == 5 and words[1] == "-" and words[2] == "lockup":
            chain = int(words[0])
            lockups.setdefault(chain, []).append((len(flops.get(chain, [])), words[3], words[4]))
        else:
            raise CheckError(f"{path.name}:{number}: cannot read '{line}'")
    if sorted(flops) != list(range(len(flops))):
        raise CheckError(f"{path.name}: chains {sorted(flops)} are not numbered from 0")
    return flops, lockups


def check_description(flops, lockups, netlist):
    """Hold the description to the netlist: its ports, cells and lockup latches."""
    text = netlist.read_text()
    width = re.search(r"^\s*(?:input|output)\s*\[(\d+):0\]\s*scan_in\s*;", text, re.M)
    if not width:
        raise CheckError(f"{netlist.name} has no scan_in bus")
    if int(width.group(1)) + 1 != len(flops):
        raise CheckError(f"{netlist.name} has {int(width.group(1)) + 1} scan inputs, the description {len(flops)} chains")
    cells = {}
    for match in re.finditer(r"^\s*(\w+)\s+\\?(\S+)\s*\(", text, re.M):
        cells[match.group(2)] = match.group(1)
    problems = []
    for chain, members in flops.items():
        for position, (name, _) in enumerate(members):
            if not cells.get(name, "").startswith("SDF"):
                problems.append(f"chain {chain} position {position}: {name} is {cells.get(name, 'missing')}, not a scan flop")
        latches = {position: name for position, name, _ in lockups.get(chain, [])}
        for position in range(1, len(members)):
            if members[position][1] != members[position - 1][1] and position not in latches:
                problems.append(f"chain {chain} passes from {members[position - 1][1]} to {members[position][1]} "
                                f"at position {position} with no lockup latch")
        for position, name in latches.items():
            if not cells.get(name, "").startswith("DLL"):
                problems.append(f"chain {chain}: lockup {name} is {cells.get(name, 'missing')}, not a latch")
    described = {name for members in flops.values() for name, _ in members}
    for name, cell in cells.items():
        if cell.startswith("SDF") and name not in described:
            problems.append(f"scan flop {name} is on no chain")
    for problem in problems[:20]:
        say(CHECK, f"  {problem}")
    if problems:
        raise CheckError(f"{len(problems)} differences between the chain description and {netlist.name}")
    lengths = " ".join(str(len(members)) for members in flops.values())
    say(CHECK, f"{len(flops)} chains of {lengths} flops, {sum(len(v) for v in lockups.values())} lockup latches")


def write_map(flops, path, description):
    """Write the chain lengths and a probe of every scan flop for the bench."""
    longest = max(len(members) for members in flops.values())
    lines = [f"// Scan chains of {description.name}, written by tests/scan_shift.py", "",
             "package scan_chain_map_pkg;", f"  localparam int CHAINS = {len(flops)};",
             f"  localparam int MAX_LENGTH = {longest};",
             "  localparam int LENGTHS [CHAINS] = '{" + ", ".join(str(len(flops[chain])) for chain in sorted(flops)) + "};",
             "endpackage", "", "module scan_chain_probe;", "", "  import scan_chain_map_pkg::*;", "",
             "  task automatic sample(output logic [MAX_LENGTH-1:0] qn [CHAINS]);"]
    for chain in sorted(flops):
        lines.append(f"    qn[{chain}] = '0;")
        for position, (name, _) in enumerate(flops[chain]):
            lines.append(f"    qn[{chain}][{position}] = scan_shift_tb.dut.\\{name} .QN;")
    lines += ["  endtask", "", "endmodule", ""]
    path.write_text("\n".join(lines))


def body():
    arguments.work.mkdir(parents=True, exist_ok=True)
    netlist = arguments.netlist
    description = arguments.chains or netlist.parent / "scan_chains.txt"
    if not netlist.is_file():
        raise CheckError(f"netlist {netlist} is missing")
    flops, lockups = read_chains(description)
    if netlist.stat().st_mtime < description.stat().st_mtime:
        raise CheckError(f"{netlist.name} is older than {description.name}: the netlist is not the one stitched last")
    say(CHECK, f"netlist {netlist}, chains from {description}")

    # bad input
    if arguments.edit:
        positions = {(chain, position): name for chain, members in flops.items()
                     for position, (name, _) in enumerate(members)}
        netlist = simulation.edit_netlist(CHECK, netlist, arguments.edit, arguments.work / "edited.v", positions)

    check_description(flops, lockups, netlist)
    chain_map = arguments.work / "scan_chain_map.sv"
    write_map(flops, chain_map, description)
    files = simulation.design_files(CHECK, netlist, arguments.work) + [chain_map, BENCH]

    passed = True
    for skew in arguments.skews.split():
        log = arguments.work / f"shift_skew_{skew}.log"
        status, output = simulation.simulate(CHECK, arguments.simulator, files, "scan_shift_tb", log,
                                             [f"+skew_ns={skew}"], timeout=arguments.timeout)
        for line in output.splitlines():
            if re.match(r"chain \d+:", line):
                say(CHECK, f"  {line}")
        result = simulation.verdict(CHECK, status, output, "SCAN PASS", r"SCAN FAIL")
        say(CHECK, f"reg_clk {skew} ns after core_clk: {'pass' if result else 'FAIL'}")
        passed &= result
    return passed


simulation.main(CHECK, body, arguments.must_fail)
