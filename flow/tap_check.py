#!/usr/bin/env python3
# TAP description read back by running BIST on the netlist through the described TAP

import argparse
import json
import re
import sys
from pathlib import Path

sys.path.insert(0, str(Path(__file__).resolve().parent.parent / "tests"))
import simulation  # noqa: E402
from simulation import CheckError, ROOT, say  # noqa: E402

CHECK = "tap-description"
BENCH = ROOT / "tests/cases/tap_description_tb.sv"

parser = argparse.ArgumentParser()
parser.add_argument("--simulator", required=True, help="command with {files}, {top} and {seed}")
parser.add_argument("--netlist", type=Path, required=True)
parser.add_argument("--description", type=Path, required=True, help="JSON file of the TAP")
parser.add_argument("--work", type=Path, required=True)
parser.add_argument("--must-fail", help="pattern of the failure that a bad input must give")
parser.add_argument("--timeout", type=int, default=600)
arguments = parser.parse_args()


def read_description(path):
    if not path.is_file():
        raise CheckError(f"{path} is missing")
    try:
        description = json.loads(path.read_text())
        instructions = {item["name"]: item["code"] for item in description["instructions"]}
        registers = description["data_registers"]
        fields = {field["name"]: field for field in registers["BIST_STATUS"]["fields"]}
        ir = description["instruction_register"]
        bist = description["bist"]
        parameters = {
            "IR_LENGTH": ir["length"],
            "IR_CAPTURE": f"{ir['length']}'b{ir['capture']}",
            "RESET_INSTRUCTION": f'"{ir["reset"]}"',
            "CODE_BYPASS": f"{ir['length']}'b{instructions['BYPASS']}",
            "CODE_BIST_CTRL": f"{ir['length']}'b{instructions['BIST_CTRL']}",
            "CODE_BIST_STATUS": f"{ir['length']}'b{instructions['BIST_STATUS']}",
            "IDCODE_LENGTH": registers[ir["reset"]]["length"],
            "IDCODE_VALUE": f"64'h{int(registers['IDCODE']['capture'], 16):x}",
            "BYPASS_LENGTH": registers["BYPASS"]["length"],
            "BIST_CTRL_LENGTH": registers["BIST_CTRL"]["length"],
            "START_BIT": registers["BIST_CTRL"]["fields"][0]["lsb"],
            "BIST_STATUS_LENGTH": registers["BIST_STATUS"]["length"],
            "DRAINING_BIT": fields["draining"]["lsb"],
            "ACTIVE_BIT": fields["active"]["lsb"],
            "DONE_BIT": fields["done"]["lsb"],
            "PASS_BIT": fields["pass"]["lsb"],
            "FAIL_LSB": fields["fail"]["lsb"],
            "FAIL_WIDTH": fields["fail"]["width"],
            "MARCH_CYCLES": bist["march_cycles"],
            "START_SYNC_CYCLES": bist["start_synchronizer_cycles"],
            "DRAIN_CYCLES_AT_LEAST": bist["drain_cycles_at_least"],
        }
        probe = registers["BIST_STATUS"]["fail_bits"][0]["macro"]
    except (KeyError, IndexError, ValueError, TypeError) as error:
        raise CheckError(f"{path.name} lacks an entry the bench needs: {error!r}")
    if sum(item["cycles"] for item in bist["march"]) != bist["march_cycles"]:
        raise CheckError(f"{path.name}: the march elements do not add up to march_cycles")
    if instructions["IDCODE"] is None or ir["reset"] != "IDCODE":
        raise CheckError(f"{path.name}: the bench reads IDCODE after reset, the description resets to {ir['reset']}")
    return parameters, probe


def body():
    arguments.work.mkdir(parents=True, exist_ok=True)
    parameters, probe = read_description(arguments.description)
    # Probe the first macro of the fail field, a 256-word way, which is enabled in every march cycle
    match = re.fullmatch(r"(u_\w+) way (\d+)", probe)
    if not match:
        raise CheckError(f"fail bit 0 names {probe}, not a cache way")
    instance = f"{match.group(1)}.u_way{match.group(2)}.u_macro"
    say(CHECK, f"{arguments.description.name}: IR {parameters['IR_LENGTH']} bits, BIST_STATUS "
               f"{parameters['BIST_STATUS_LENGTH']} bits, {parameters['MARCH_CYCLES']} march cycles, probe {instance}")
    lines = [f"// TAP of {arguments.description.name}, written by flow/tap_check.py", "",
             "package tap_description_pkg;"]
    lines += [f"  localparam {'string' if str(value).startswith(chr(34)) else 'longint'} {name} = {value};"
              for name, value in parameters.items()]
    lines[-len(parameters):] = [line.replace("localparam longint IR_CAPTURE", f"localparam logic [{parameters['IR_LENGTH'] - 1}:0] IR_CAPTURE")
                                for line in lines[-len(parameters):]]
    lines += [f'  localparam string PROBE_NAME = "{instance}";', "endpackage", "",
              "module tap_description_probe;", "",
              "  function automatic logic enabled();",
              f"    return tap_description_tb.dut.\\{instance} .ce_in;",
              "  endfunction", "", "endmodule", ""]
    package = arguments.work / "tap_description_pkg.sv"
    package.write_text("\n".join(lines))

    files = simulation.design_files(CHECK, arguments.netlist, arguments.work) + [package, BENCH]
    log = arguments.work / "tap.log"
    status, output = simulation.simulate(CHECK, arguments.simulator, files, "tap_description_tb", log,
                                         timeout=arguments.timeout)
    for line in output.splitlines():
        if re.match(r"\[\d+\] ", line):
            say(CHECK, f"  {line}")
    return simulation.verdict(CHECK, status, output, "TAP PASS", r"TAP FAIL")


simulation.main(CHECK, body, arguments.must_fail)
