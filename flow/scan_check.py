#!/usr/bin/env python3
# Scan description read back by shifting the netlist through its chains

import argparse
import re
import sys
from pathlib import Path

sys.path.insert(0, str(Path(__file__).resolve().parent.parent / "tests"))
import simulation  # noqa: E402
from simulation import CheckError, ROOT, say  # noqa: E402

CHECK = "scan-description"
BENCH = ROOT / "tests/cases/scan_shift_tb.sv"

parser = argparse.ArgumentParser()
parser.add_argument("--simulator", required=True, help="command with {files}, {top} and {seed}")
parser.add_argument("--netlist", type=Path, required=True)
parser.add_argument("--stil", type=Path, required=True)
parser.add_argument("--work", type=Path, required=True)
parser.add_argument("--must-fail", help="pattern of the failure that a bad input must give")
parser.add_argument("--seeds", default="1 2 3 4",
                    help="one run for each; a cell out of order is caught by each run with even odds")
parser.add_argument("--timeout", type=int, default=300)
arguments = parser.parse_args()


def read_stil(path):
    """Each chain's ports, length, inversion and cells with their inversion marks, by chain number."""
    if not path.is_file():
        raise CheckError(f"{path} is missing")
    text = re.sub(r"Ann\s*\{\*.*?\*\}", "", path.read_text(), flags=re.S)
    structures = re.search(r"ScanStructures\s*\{(.*)\}\s*Timing", text, re.S)
    if not structures:
        raise CheckError(f"{path.name} has no ScanStructures block")
    chains = {}
    for name, body in re.findall(r'ScanChain\s+"chain(\d+)"\s*\{(.*?)\n\s*\}', structures.group(1), re.S):
        fields = {}
        for key in ("ScanLength", "ScanIn", "ScanOut", "ScanInversion"):
            match = re.search(r"%s\s+\"?([^\";]+)\"?\s*;" % key, body)
            if not match:
                raise CheckError(f"chain{name} has no {key}")
            fields[key] = match.group(1).strip()
        cells = re.search(r"ScanCells(.*?);", body, re.S)
        if not cells:
            raise CheckError(f"chain{name} has no ScanCells")
        fields["cells"] = re.findall(r'(!?)\s*"([^"]+)"', cells.group(1))
        chains[int(name)] = fields
    if sorted(chains) != list(range(len(chains))) or not chains:
        raise CheckError(f"{path.name}: chains {sorted(chains)} are not numbered from 0")
    return chains


def body():
    arguments.work.mkdir(parents=True, exist_ok=True)
    chains = read_stil(arguments.stil)
    problems = []
    for number, chain in chains.items():
        length = len(chain["cells"])
        if int(chain["ScanLength"]) != length:
            problems.append(f"chain {number}: ScanLength {chain['ScanLength']} for {length} cells")
        if chain["ScanIn"] != f"scan_in[{number}]" or chain["ScanOut"] != f"scan_out[{number}]":
            problems.append(f"chain {number}: runs from {chain['ScanIn']} to {chain['ScanOut']}")
        # The bench shifts with the data inverted by each cell and nothing else, so the description
        # must mark every cell but the first and give the parity of the length
        marks = [bool(mark) for mark, _ in chain["cells"]]
        if marks != [False] + [True] * (length - 1):
            problems.append(f"chain {number}: inversion marks differ from one at each cell after the first")
        if int(chain["ScanInversion"]) != length % 2:
            problems.append(f"chain {number}: ScanInversion {chain['ScanInversion']} for {length} cells")
    for problem in problems:
        say(CHECK, f"  {problem}")
        simulation.failure_lines.append(f"SCAN FAIL {problem}")
    if problems:
        return False
    lengths = [len(chain["cells"]) for chain in chains.values()]
    say(CHECK, f"{arguments.stil.name}: {len(chains)} chains of {min(lengths)} to {max(lengths)} cells")

    # Write the bench's chain map: lengths and a probe of each cell in the description's order
    lines = [f"// Scan chains of {arguments.stil.name}, written by flow/scan_check.py", "",
             "package scan_chain_map_pkg;", f"  localparam int CHAINS = {len(chains)};",
             f"  localparam int MAX_LENGTH = {max(lengths)};",
             "  localparam int LENGTHS [CHAINS] = '{" + ", ".join(str(length) for length in lengths) + "};",
             "endpackage", "", "module scan_chain_probe;", "", "  import scan_chain_map_pkg::*;", "",
             "  task automatic sample(output logic [MAX_LENGTH-1:0] qn [CHAINS]);"]
    for number in sorted(chains):
        lines.append(f"    qn[{number}] = '0;")
        for position, (_, name) in enumerate(chains[number]["cells"]):
            lines.append(f"    qn[{number}][{position}] = scan_shift_tb.dut.\\{name} .QN;")
    lines += ["  endtask", "", "endmodule", ""]
    chain_map = arguments.work / "scan_chain_map.sv"
    chain_map.write_text("\n".join(lines))

    files = simulation.design_files(CHECK, arguments.netlist, arguments.work) + [chain_map, BENCH]
    passed = True
    for seed in arguments.seeds.split():
        log = arguments.work / f"shift_seed_{seed}.log"
        status, output = simulation.simulate(CHECK, arguments.simulator, files, "scan_shift_tb", log,
                                             ["+skew_ns=0.0"], seed=int(seed), timeout=arguments.timeout)
        for line in output.splitlines():
            if re.match(r"chain \d+:", line) and seed == arguments.seeds.split()[0]:
                say(CHECK, f"  {line}")
        result = simulation.verdict(CHECK, status, output, "SCAN PASS", r"SCAN FAIL")
        say(CHECK, f"seed {seed}: {'pass' if result else 'FAIL'}")
        passed &= result
    return passed


simulation.main(CHECK, body, arguments.must_fail)
