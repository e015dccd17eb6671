#!/usr/bin/env python3
# Counter saturation check

import argparse
import re
from pathlib import Path

import simulation
from simulation import CheckError, ROOT, say

CHECK = "counter-saturate"
BENCH = ROOT / "tests/cases/counter_saturate_tb.sv"
TOP = "counter_saturate_tb"
COUNTERS = 8
BITS = 32
SOURCES = ["lookup", "command", "pending"]
COUNTER_NAMES = ["FORWARDED", "PENDED", "DOORBELLS", "RANGE_DROPS", "UNMAPPED", "MEM_ERRORS",
                 "PROTOCOL_ERRORS", "CMD_ERRORS"]

parser = argparse.ArgumentParser()
parser.add_argument("--simulator", required=True, help="command with {files}, {top} and {seed}")
design = parser.add_mutually_exclusive_group(required=True)
design.add_argument("--rtl", type=Path, help="folder of the RTL sources")
design.add_argument("--netlist", type=Path, help="synthesized or layout netlist")
parser.add_argument("--work", type=Path, default=ROOT / "build/simchecks/counter_saturate")
parser.add_argument("--must-fail", help="pattern of the failure that the bad input must give")
parser.add_argument("--timeout", type=int, default=300)
arguments = parser.parse_args()


def rtl_files(folder):
    """The RTL of a folder, package first, with the models that the RTL instantiates."""
    package = folder / "its_pkg.sv"
    registers = folder / "its_regs.sv"
    for path in (package, registers):
        if not path.is_file():
            raise CheckError(f"{path} is missing")
    text = registers.read_text()
    declarations = {"counter": r"logic\s*\[31:0\]\s*counter\s*\[COUNT_EVENTS\]\s*;"}
    for source in SOURCES:
        declarations[f"pulse_{source}"] = rf"logic\s*\[COUNT_EVENTS-1:0\]\s*pulse_{source}\s*;"
    for name, declaration in declarations.items():
        if not re.search(declaration, text):
            raise CheckError(f"{registers} does not declare {name} as the forces expect")
    others = sorted(path for path in folder.glob("*.sv") if path != package)
    say(CHECK, f"RTL {folder}: {len(others) + 1} sources")
    return [package] + others + simulation.macro_models() + [simulation.SEQUENTIAL_MODELS]


def rtl_forces():
    """Force lines for the RTL, where the registers are variables of u_regs."""
    scope = f"{TOP}.dut.u_regs"
    counter = {index: [f"force {scope}.counter[{index}] = load_value;"] for index in range(COUNTERS)}
    counter_release = {index: [f"release {scope}.counter[{index}];"] for index in range(COUNTERS)}

    # Deposit whole vectors, since a force on one bit of a variable is outside
    # the language and the simulator only warns on it.
    events = {}
    events_release = {}
    for index in range(COUNTERS):
        events[index] = []
        events_release[index] = []
        for position, source in enumerate(SOURCES):
            events[index].append(f"{source}_value = {scope}.pulse_{source} | "
                                 f"({COUNTERS}'(event_sources[{position}]) << {index});")
            events[index].append(f"force {scope}.pulse_{source} = {source}_value;")
            events_release[index].append(f"release {scope}.pulse_{source};")
    return counter, counter_release, events, events_release


def check_flops(netlist):
    """Find every counter bit and event register of a netlist by name, and check its cell."""
    pattern = re.compile(r"^\s*(\w+)\s+\\(u_regs\.(?:counter\[\d+\]\[\d+\]|pulse_\w+\[\d+\])\$_DFF_P_)\s*\(", re.M)
    found = {}
    for match in pattern.finditer(netlist.read_text()):
        found[match.group(2)] = match.group(1)
    wanted = [f"u_regs.counter[{index}][{bit}]$_DFF_P_" for index in range(COUNTERS) for bit in range(BITS)]
    wanted += [f"u_regs.pulse_{source}[{index}]$_DFF_P_" for source in SOURCES for index in range(COUNTERS)]
    missing = [name for name in wanted if name not in found]
    if missing:
        shown = ", ".join(missing[:8])
        raise CheckError(f"{netlist.name}: {len(missing)} of {len(wanted)} counter and event registers missing, "
                         f"such as {shown}")

    # each cell must be a flop with a D pin, its model or its RVT twin's
    ports = simulation.kit_ports()
    cells = {}
    for name in wanted:
        cell = found[name]
        twin = re.sub(r"_ASAP7_75t_(L|SL)$", simulation.KIT_SUFFIX, cell)
        pins = [port for port, _ in ports.get(twin, [])]
        if "D" not in pins or "CLK" not in pins:
            raise CheckError(f"{netlist.name}: {name} is a {cell}, which has no D and CLK pins")
        cells[cell] = cells.get(cell, 0) + 1
    listed = ", ".join(f"{count} {cell}" for cell, count in sorted(cells.items()))
    say(CHECK, f"{len(wanted)} counter and event registers found: {listed}")


def netlist_forces(netlist):
    """Force lines for a netlist, on the D pin of every register bit."""
    check_flops(netlist)
    scope = f"{TOP}.dut"
    counter = {}
    counter_release = {}
    events = {}
    events_release = {}
    for index in range(COUNTERS):
        pins = [f"{scope}.\\u_regs.counter[{index}][{bit}]$_DFF_P_ .D" for bit in range(BITS)]
        counter[index] = [f"force {pin} = load_value[{bit}];" for bit, pin in enumerate(pins)]
        counter_release[index] = [f"release {pin};" for pin in pins]
        events[index] = []
        events_release[index] = []
        for position, source in enumerate(SOURCES):
            pin = f"{scope}.\\u_regs.pulse_{source}[{index}]$_DFF_P_ .D"
            events[index].append(f"if (event_sources[{position}]) force {pin} = 1'b1;")
            events_release[index].append(f"if (event_sources[{position}]) release {pin};")
    return counter, counter_release, events, events_release


def task_lines(name, body):
    lines = [f"  task automatic {name}(input int index);", "    case (index)"]
    for index in range(COUNTERS):
        lines.append(f"      {index}: begin")
        lines += [f"        {line}" for line in body[index]]
        lines.append("      end")
    lines += ["    endcase", "  endtask", ""]
    return lines


def write_forces(path, description, force_d, forces):
    """Write the module of forces that the bench instantiates."""
    counter, counter_release, events, events_release = forces
    lines = [f"// Counter and event register forces for {description}, written by tests/counter_saturate.py", "",
             "module counter_force;", "",
             f"  localparam string DESIGN = \"{description}\";",
             f"  localparam bit FORCE_D = {int(force_d)};", "",
             "  logic [31:0] load_value;",
             "  logic [2:0] event_sources;"]
    if not force_d:
        lines += [f"  logic [{COUNTERS - 1}:0] {source}_value;" for source in SOURCES]
    lines.append("")
    lines += task_lines("force_counter", counter)
    lines += task_lines("release_counter", counter_release)
    lines += task_lines("force_events", events)
    lines += task_lines("release_events", events_release)
    lines += ["endmodule", ""]
    path.write_text("\n".join(lines))


def body():
    arguments.work.mkdir(parents=True, exist_ok=True)
    forces_file = arguments.work / "counter_force.sv"
    if arguments.rtl:
        files = rtl_files(arguments.rtl)
        description = f"RTL {arguments.rtl.resolve()}"
        write_forces(forces_file, description, False, rtl_forces())
    else:
        netlist = arguments.netlist
        if not netlist.is_file():
            raise CheckError(f"netlist {netlist} is missing")
        say(CHECK, f"netlist {netlist}")
        description = f"netlist {netlist.resolve()}"
        write_forces(forces_file, description, True, netlist_forces(netlist))
        files = simulation.design_files(CHECK, netlist, arguments.work)
    say(CHECK, f"forces written to {forces_file}")

    log = arguments.work / "counter_saturate.log"
    status, output = simulation.simulate(CHECK, arguments.simulator, files + [forces_file, BENCH], TOP, log,
                                         timeout=arguments.timeout)
    names = "|".join(COUNTER_NAMES)
    for line in output.splitlines():
        if re.match(rf"({names}): ", line):
            say(CHECK, f"  {line}")
    passed = simulation.verdict(CHECK, status, output, "COUNTER PASS", r"COUNTER FAIL")
    summary = [line for line in output.splitlines() if line.startswith(("COUNTER PASS", "COUNTER FAIL"))]
    if passed or len(simulation.failure_lines) > 12:
        say(CHECK, summary[-1])
    return passed


simulation.main(CHECK, body, arguments.must_fail)
