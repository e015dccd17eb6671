#!/usr/bin/env python3
# Power and static IR drop of every mode

import argparse
import json
import os
import re
import signal
import subprocess
import sys
import time
import tomllib
from pathlib import Path

import simulation
from simulation import CheckError, ROOT, say

CHECK = "ir-modes"
SCRIPT = "flow/ir_modes.tcl"
SCAN_BENCH = ROOT / "tests/cases/scan_power_tb.sv"
MACRO_COUNTS = {"fakeram_256x64": 8, "fakeram7_128x64": 2, "fakeram7_64x256": 1}
MIN_ANNOTATED_PCT = 95.0
SIGNOFF_TOLERANCE_PCT = 5.0
CORNERS = ("tt", "ss")
RAILS = ("VDD", "VSS")

SHIFT_PERIOD_NS = 5.0

# Each mode: its bench and run, the sign-off mode whose constraints it takes, where its window comes from,
# and whether the limit applies. The at-speed modes run at --period-ns, the shift at 5 ns.
# The BIST window is found in the activity, inside the march that the monitor reports. The workload's
# figures are printed in whole ns, so its bounds are moved to the nearest falling edges of core_clk.
MODES = {
    "workload": {"bench": "its_tb", "plusargs": ["+test=workload"], "at_speed": True, "signoff_mode": "func",
                 "window": ("window_start_ns", "window_end_ns"), "whole_ns": True, "limit": True,
                 "what": "sustained all-hit traffic over the bench's measured window"},
    "bist": {"bench": "its_tb", "plusargs": ["+test=bist"], "at_speed": True, "signoff_mode": "bist",
             "window": ("bist_march_start_ns", "bist_march_end_ns"), "limit": True,
             "what": "March C- on all eleven macros, judged over the runs in which every macro is accessed in every cycle"},
    "shift": {"bench": "scan_power_tb", "plusargs": ["+mode=shift"], "at_speed": False, "signoff_mode": "shift",
              "window": ("shift_start_ns", "shift_end_ns"), "limit": False,
              "what": "random data shifted through all 16 chains at 200 MHz, scan_mode 1 and scan_en 1"},
    "capture": {"bench": "scan_power_tb", "plusargs": ["+mode=capture"], "at_speed": True, "signoff_mode": "capture",
                "window": ("capture_start_ns", "capture_end_ns"), "limit": False,
                "what": "launch and capture at {frequency} with scan_en 0, from chains loaded with random data"},
    # the sign-off command's IR workload, filled in from [power]; each macro takes macro_mw whatever its accesses
    "signoff": {"bench": "its_tb", "plusargs": [], "at_speed": True, "signoff_mode": None, "window": None,
                "whole_ns": True, "limit": False, "macro_each": True, "what": ""},
}
DEFAULT_MODES = ("workload", "bist", "shift", "capture")

parser = argparse.ArgumentParser()
parser.add_argument("--simulator", help="command with {files}, {top} and {seed}")
parser.add_argument("--layout", help="layout tool command with {script}")
parser.add_argument("--netlist", type=Path, help="the netlist written with the database")
parser.add_argument("--db", type=Path, help="the layout database of the same netlist")
parser.add_argument("--spef", type=Path, help="extracted parasitics of the database")
parser.add_argument("--chains", type=Path, help="chain description; default scan_chains.txt beside the netlist")
parser.add_argument("--vsrc", type=Path, help="folder of ir_sources_VDD.vsrc and ir_sources_VSS.vsrc; default the netlist's")
parser.add_argument("--config", type=Path, default=ROOT / "signoff/grade_8000.toml",
                    help="sign-off settings whose [power] table and modes the check reads")
parser.add_argument("--limits", type=Path, default=ROOT / "signoff/fujairah_its.limits.toml",
                    help="sign-off limits that give ir_drop_pct")
parser.add_argument("--period-ns", type=float, default=1.0,
                    help="core clock period of the workload, BIST and capture runs; the shift runs at 5 ns")
parser.add_argument("--work", type=Path, default=ROOT / "build/simchecks/ir_modes")
parser.add_argument("--reports", type=Path, help="folder of ir_modes.rpt and one report a mode; default the work folder")
parser.add_argument("--modes", default=" ".join(DEFAULT_MODES), help="modes to run, of: " + " ".join(MODES))
parser.add_argument("--signoff-report", type=Path,
                    help="folder of a sign-off run with the power and ir checks, compared with the signoff mode")
parser.add_argument("--parse-signoff", action="store_true", help="read the sign-off report alone and stop")
parser.add_argument("--sim-source", type=Path, action="append", default=[],
                    help="bad input: a source added to the simulations of the main bench")
parser.add_argument("--layout-edit", type=Path, help="bad input: a script the layout tool runs before reading activity")
parser.add_argument("--parse-report", type=Path, help="bad input: read one saved drop report and stop")
parser.add_argument("--must-fail", help="pattern of the failure that the bad input must give")
parser.add_argument("--timeout", type=int, default=1800, help="seconds for each simulation and layout run")
arguments = parser.parse_args()


class ModeFailure(Exception):
    """A mode whose activity, annotation or report breaks the rules of the check."""


def fail(text):
    simulation.failure_lines.append(text)
    raise ModeFailure(text)


# Inputs

def read_configuration():
    """Macro power, the IR workload and each mode's constraints from the sign-off settings, and the drop limit."""
    config, limits = simulation.shown(arguments.config), simulation.shown(arguments.limits)
    try:
        settings = tomllib.loads(arguments.config.read_text())
        power = settings["power"]
        table = power["macro_mw"]
    except (OSError, tomllib.TOMLDecodeError, KeyError) as error:
        raise CheckError(f"cannot read [power] macro_mw of {config}: {error}")
    try:
        limit = float(tomllib.loads(arguments.limits.read_text())["limits"]["ir_drop_pct"])
    except (OSError, tomllib.TOMLDecodeError, KeyError, ValueError) as error:
        raise CheckError(f"cannot read ir_drop_pct of {limits}: {error}")
    missing = [master for master in MACRO_COUNTS if master not in table]
    if missing:
        raise CheckError(f"{config} gives no macro_mw for {', '.join(missing)}")
    constraints = {mode.get("name"): mode.get("sdc") for mode in settings.get("mode", [])}
    return ({master: float(table[master]) for master in MACRO_COUNTS}, limit, power.get("workload", ""),
            constraints, power)


def set_signoff_mode(power, constraints):
    """The signoff mode: the run, window figures and mode of [power], in which the sign-off command takes its power."""
    config = simulation.shown(arguments.config)
    workload = power.get("workload", "")
    match = re.fullmatch(r"test=(\w+)", workload)
    if not match:
        raise CheckError(f"{config}: [power] workload '{workload}' is not a bench run, test=NAME")
    window = (power.get("from_ns"), power.get("to_ns"))
    if not all(isinstance(bound, str) and re.fullmatch(r"\w+", bound) for bound in window):
        raise CheckError(f"{config}: [power] from_ns and to_ns are {window}, not names of figures that the bench prints")
    mode = power.get("mode", next(iter(constraints), None))
    if mode not in constraints:
        raise CheckError(f"{config}: [power] takes mode {mode}, which has no constraints")
    MODES["signoff"].update(plusargs=[f"+{workload}"], window=window, signoff_mode=mode,
                            what=f"the sign-off command's IR workload, {workload} from {window[0]} to {window[1]} "
                                 f"with the constraints of {mode}")


def mode_constraints(constraints, names):
    """The one constraint file of each mode's sign-off mode."""
    config = simulation.shown(arguments.config)
    files = {}
    for name in names:
        mode = MODES[name]["signoff_mode"]
        sdc = constraints.get(mode)
        if not isinstance(sdc, list) or len(sdc) != 1:
            raise CheckError(f"{config} gives mode {mode} constraints {sdc}, not one file")
        if not (ROOT / sdc[0]).is_file():
            raise CheckError(f"constraints {sdc[0]} of mode {mode} in {config} are missing")
        files[name] = sdc[0]
    return files


def requested_period(spec):
    return arguments.period_ns if spec["at_speed"] else SHIFT_PERIOD_NS


def run_plusargs(spec):
    """The mode's plusargs with the core clock period of its bench."""
    if not spec["at_speed"]:
        return list(spec["plusargs"])
    name = "period_ns" if spec["bench"] == "its_tb" else "capture_period_ns"
    return spec["plusargs"] + [f"+{name}={arguments.period_ns}"]


def description(spec):
    return spec["what"].format(frequency=f"{1 / arguments.period_ns:.4g} GHz")


def read_sources(folder):
    """Bump feed points of each rail and their common supply."""
    supplies = set()
    counts = {}
    for rail in RAILS:
        path = folder / f"ir_sources_{rail}.vsrc"
        if not path.is_file():
            raise CheckError(f"no source file {path}")
        counts[rail] = 0
        for number, line in enumerate(path.read_text().splitlines(), 1):
            if not line.strip():
                continue
            fields = [field.strip() for field in line.split(",")]
            try:
                if len(fields) != 4:
                    raise ValueError
                supplies.add(float(fields[3]))
                [float(field) for field in fields[:3]]
            except ValueError:
                raise CheckError(f"{path.name}:{number}: cannot read '{line}'")
            counts[rail] += 1
        if counts[rail] == 0:
            raise CheckError(f"{path.name} has no source")
    if len(supplies) != 1:
        raise CheckError(f"the source files give supplies {sorted(supplies)}, not one")
    return supplies.pop(), counts


def chain_lengths(path):
    if not path.is_file():
        raise CheckError(f"chain description {path} is missing")
    lengths = {}
    for number, line in enumerate(path.read_text().splitlines(), 1):
        words = line.split()
        if not words or line.startswith("#"):
            continue
        if len(words) == 4 and words[0].isdigit() and words[1].isdigit():
            lengths[int(words[0])] = lengths.get(int(words[0]), 0) + 1
        elif not (len(words) == 5 and words[1] == "-" and words[2] == "lockup"):
            raise CheckError(f"{path.name}:{number}: cannot read '{line}'")
    if sorted(lengths) != list(range(16)):
        raise CheckError(f"{path.name} describes chains {sorted(lengths)}, not 0 to 15")
    return [lengths[chain] for chain in range(16)]


def write_chain_package(lengths, path):
    path.write_text("\n".join([
        f"// Scan chain lengths written by tests/ir_modes.py", "",
        "package scan_chain_map_pkg;", f"  localparam int CHAINS = {len(lengths)};",
        f"  localparam int MAX_LENGTH = {max(lengths)};",
        "  localparam int LENGTHS [CHAINS] = '{" + ", ".join(map(str, lengths)) + "};", "endpackage", ""]))
    return path


def main_bench():
    design = json.loads((ROOT / "design.json").read_text())
    files = [ROOT / name for name in design["bench"]["files"]]
    missing = [str(path) for path in files if not path.is_file()]
    if missing:
        raise CheckError(f"bench files missing: {', '.join(missing)}")
    return [simulation.RTL_PACKAGE] + files


def connection(text, span, pin):
    start, end = simulation._pin_span(text, span, pin)
    net = text[start:end].strip()
    if net.startswith("\\"):
        net = net[1:].strip()
    if not net:
        raise CheckError(f"pin {pin} is unconnected")
    return net


def read_netlist(netlist):
    """Macro instances with the nets on their clock, enable and write pins, and the BIST state flops."""
    text = netlist.read_text()
    cells = {}
    for match in re.finditer(r"^\s*(\w+)\s+(\\\S+|\w+)\s*\(", text, re.M):
        if match.group(1) not in ("module", "input", "output", "wire"):
            cells[match.group(2).lstrip("\\")] = match.group(1)
    instances = simulation._instances(text)
    macros = []
    for name in sorted(instances):
        if cells.get(name) in MACRO_COUNTS:
            try:
                pins = {pin: connection(text, instances[name], pin) for pin in ("clk", "ce_in", "we_in")}
            except CheckError as error:
                raise CheckError(f"{netlist.name}: macro {name}: {error}")
            macros.append({"name": name, "master": cells[name], **pins})
    found = {master: sum(1 for macro in macros if macro["master"] == master) for master in MACRO_COUNTS}
    if found != MACRO_COUNTS:
        raise CheckError(f"{netlist.name} has macros {found}, expected {MACRO_COUNTS}")

    flops = {}
    for register in ("active", "done"):
        names = [name for name in instances if name.startswith(f"u_mbist.{register}$")]
        if len(names) != 1:
            raise CheckError(f"{netlist.name}: {len(names)} flops named u_mbist.{register}$*")
        outputs = []
        for pin in ("Q", "QN"):
            try:
                outputs.append((pin, connection(text, instances[names[0]], pin)))
            except CheckError:
                pass
        if len(outputs) != 1:
            raise CheckError(f"{netlist.name}: {names[0]} has {len(outputs)} connected outputs")
        flops[register] = outputs[0]
    return macros, flops


def reference(top, net):
    return f"{top}.dut.{net}" if re.fullmatch(r"\w+(\[\d+\])?", net) else f"{top}.dut.\\{net} "


def write_monitor(top, flops, netlist, path):
    """A module bound into a bench: the dump of the netlist's nets over a window, and the BIST march."""
    march = ""
    if flops:
        def level(register):
            pin, net = flops[register]
            return ("~" if pin == "QN" else "") + reference(top, net)

        march = f"""
  // u_mbist.active rises when the march starts, u_mbist.done when the run has ended
  wire active = {level("active")};
  wire done = {level("done")};
  logic active_was = 1'bx;
  logic done_was = 1'bx;
  bit march_seen = 0;
  bit done_seen = 0;

  always @(active) begin
    if (active_was === 1'b0 && active === 1'b1 && !march_seen) begin
      march_seen = 1;
      $display("FIGURE bist_march_start_ns %0.3f", $realtime);
    end
    active_was = active;
  end

  always @(done) begin
    if (done_was === 1'b0 && done === 1'b1 && march_seen && !done_seen) begin
      done_seen = 1;
      $display("FIGURE bist_march_end_ns %0.3f", $realtime);
    end
    done_was = done;
  end
"""
    path.write_text(f"""// Written by tests/ir_modes.py for {netlist.name}: the activity dump{" and the BIST march" if flops else ""}

module ir_window;
  timeunit 1ns;
  timeprecision 1ps;
{march}
  // With +power_vcd, dump the nets of the netlist from +power_from_ns and stop at +power_to_ns
  initial begin
    string vcd;
    real from_ns;
    real to_ns;
    if ($value$plusargs("power_vcd=%s", vcd)) begin
      if (!$value$plusargs("power_from_ns=%f", from_ns) || !$value$plusargs("power_to_ns=%f", to_ns)) begin
        $display("POWER ERROR +power_from_ns or +power_to_ns missing");
        $finish;
      end
      #(from_ns);
      $dumpfile(vcd);
      $dumpvars(1, {top}.dut);
      $display("POWER dump from %0.3f ns", $realtime);
      #(to_ns - from_ns);
      $display("POWER dump to %0.3f ns", $realtime);
      $finish;
    end
  end
endmodule

bind {top} ir_window u_ir_window();
""")
    return path


# Simulation

def figures(output):
    found = {}
    for line in output.splitlines():
        match = re.match(r"FIGURE (\w+) (\S+)$", line)
        if match:
            name, value = match.groups()
            if name in found and found[name] != value:
                raise CheckError(f"the run printed FIGURE {name} twice, {found[name]} and {value}")
            found[name] = value
    return found


def window_of(name, spec, found):
    start_name, end_name = spec["window"]
    try:
        start, end = float(found[start_name]), float(found[end_name])
    except KeyError as error:
        raise CheckError(f"{name}: the run printed no FIGURE {error.args[0]}")
    except ValueError:
        raise CheckError(f"{name}: cannot read the window {found.get(start_name)} to {found.get(end_name)}")
    if end <= start:
        raise CheckError(f"{name}: the window ends at {end} ns, before it starts at {start} ns")
    return start, end


def bench_verdict(spec, status, output):
    if spec["bench"] == "its_tb":
        return simulation.verdict(CHECK, status, output, "BENCH PASS", r"BENCH FAIL|\[\d+\] check failed")
    return simulation.verdict(CHECK, status, output, "SCAN POWER PASS", r"SCAN POWER FAIL")


def activity_run(name, spec, files, vcd):
    """Run the bench for its window, then again with the nets dumped over the window and a cycle either side.

    The main bench's core_clk is timed over the bench run, and a period other than
    the one asked for fails the mode before the dump is made.
    """
    top = spec["bench"]
    period = requested_period(spec)
    plusargs = run_plusargs(spec)
    status, output = simulation.simulate(CHECK, arguments.simulator, files, top, arguments.work / f"{name}_bench.log",
                                         plusargs, timeout=arguments.timeout)
    if not bench_verdict(spec, status, output):
        raise CheckError(f"{name}: the bench failed on the netlist")
    clock = None
    if top == "its_tb":
        clock = simulation.read_clock(name, output)
        mismatch = simulation.period_failure(name, "over the bench run", clock["period_ps"], period)
        if mismatch:
            fail(mismatch)
        say(CHECK, f"{name}: core_clk simulated at {clock['period_ps'][0]} ps a cycle over {clock['rises']} cycles")
    found = figures(output)
    start, end = window_of(name, spec, found)
    say(CHECK, f"{name}: {spec['window'][0]} {start:.3f}, {spec['window'][1]} {end:.3f} ns "
               f"({(end - start) / period:.2f} cycles of {period} ns)")

    if vcd.exists():
        vcd.unlink()
    dump_from, dump_to = start - period, end + period
    status, output = simulation.simulate(CHECK, arguments.simulator, files, top, arguments.work / f"{name}_activity.log",
                                         plusargs + [f"+power_vcd={vcd.resolve()}", f"+power_from_ns={dump_from}",
                                                     f"+power_to_ns={dump_to}"], timeout=arguments.timeout)
    errors = [line for line in output.splitlines()
              if line.startswith("POWER ERROR") or "BENCH FAIL" in line or "SCAN POWER FAIL" in line]
    if errors:
        raise CheckError(f"{name}: activity run: {errors[0]}")
    if status != 0:
        raise CheckError(f"{name}: the activity run exited {status}")
    again = figures(output)
    for figure in spec["window"]:
        if figure in again and float(again[figure]) != float(found[figure]):
            raise CheckError(f"{name}: the activity run has {figure} {again[figure]}, the bench run {found[figure]}")
    if not vcd.is_file() or vcd.stat().st_size == 0:
        fail(f"{name}: the activity run wrote no dump")
    if clock:
        mismatch = simulation.period_failure(name, "over the activity run",
                                             simulation.read_clock(name, output)["period_ps"], period)
        if mismatch:
            fail(mismatch)
    ended = any(line.startswith("POWER dump to") for line in output.splitlines())
    say(CHECK, f"{name}: activity of {vcd.stat().st_size / 1e6:.1f} MB in {vcd.name}")
    return start, end, ended, found, clock


# Activity

UNITS_PS = {"fs": 1e-3, "ps": 1.0, "ns": 1e3, "us": 1e6, "ms": 1e9, "s": 1e12}


def scan_dump(name, vcd, scope, macros):
    """Read the dump: its span, core_clk edges, value changes by time and every macro access.

    An access is a rising edge of the macro's clock with ce_in high just before
    it; we_in tells a write from a read.
    """
    signals = {}
    path = []
    timescale = []
    with vcd.open() as dump:
        keyword = None
        for line in dump:
            words = line.split()
            if not words:
                continue
            if keyword == "$timescale":
                timescale += [word for word in words if word != "$end"]
                if "$end" in words:
                    keyword = None
                continue
            if words[0] == "$timescale":
                timescale = [word for word in words[1:] if word != "$end"]
                keyword = None if "$end" in words else "$timescale"
            elif words[0] == "$scope":
                path.append(words[2])
            elif words[0] == "$upscope":
                path.pop()
            elif words[0] == "$var" and path == scope:
                width, code, var = int(words[2]), words[3], words[4]
                msb = lsb = 0
                if len(words) > 5 and words[5].startswith("["):
                    bounds = words[5].strip("[]").split(":")
                    msb, lsb = int(bounds[0]), int(bounds[-1])
                signals[var] = (code, width, msb, lsb)
            elif words[0] == "$enddefinitions":
                break
        else:
            raise CheckError(f"{name}: {vcd.name} has no end of definitions")
        match = re.fullmatch(r"(\d+)\s*(fs|ps|ns|us|ms|s)", "".join(timescale))
        if not match:
            raise CheckError(f"{name}: cannot read the timescale '{' '.join(timescale)}' of {vcd.name}")
        step_ps = int(match.group(1)) * UNITS_PS[match.group(2)]
        if not signals:
            raise CheckError(f"{name}: {vcd.name} has no scope {'.'.join(scope)}")

        def follow(net):
            if re.fullmatch(r"1'b[01]", net):
                return ("const", net[-1])
            base, bit = re.fullmatch(r"(.+?)(?:\[(\d+)\])?", net).groups()
            if net in signals and signals[net][1] == 1:
                return (signals[net][0], None)
            if base in signals and bit is not None:
                code, width, msb, lsb = signals[base]
                bit = int(bit)
                if min(msb, lsb) <= bit <= max(msb, lsb):
                    return (code, abs(msb - bit), width)
            raise CheckError(f"{name}: net {net} is not in {vcd.name}")

        clock = follow("core_clk")
        for macro in macros:
            for pin in ("clk", "ce_in", "we_in"):
                macro[f"{pin}_signal"] = follow(macro[pin])
        codes = {macro[f"{pin}_signal"][0] for macro in macros for pin in ("clk", "ce_in", "we_in")} | {clock[0]}
        codes.discard("const")
        values = {code: "x" for code in codes}

        def level(signal, state):
            if signal[0] == "const":
                return signal[1]
            value = state[signal[0]]
            if signal[1] is None:
                return value[-1] if value else "x"
            value = value.rjust(signal[2], value[0] if value[0] in "xz" else "0")
            return value[signal[1]]

        clock_loads = {}
        for macro in macros:
            if macro["clk_signal"][0] == "const":
                raise CheckError(f"{name}: the clock of {macro['name']} is tied to a constant")
            clock_loads.setdefault(macro["clk_signal"][0], []).append(macro)
            macro.update(accesses=[], edges=[], unknown=0)
        core_edges = []
        changes = {}
        first_ps = last_ps = None
        time_ps = None
        pending = {}
        known = 0

        def commit(at_ps):
            nonlocal known
            if known and at_ps is not None:
                changes[at_ps] = changes.get(at_ps, 0) + known
            known = 0
            if not pending or at_ps is None:
                pending.clear()
                return
            new_state = dict(values)
            new_state.update(pending)
            if level(clock, values) == "0" and level(clock, new_state) == "1":
                core_edges.append(at_ps)
            for code, loads in clock_loads.items():
                if code in pending:
                    for macro in loads:
                        if level(macro["clk_signal"], values) == "0" and level(macro["clk_signal"], new_state) == "1":
                            macro["edges"].append(at_ps)
                            enable = level(macro["ce_in_signal"], values)
                            write = level(macro["we_in_signal"], values)
                            if enable == "1" and write in "01":
                                macro["accesses"].append((at_ps, write == "1"))
                            elif enable != "0":
                                macro["unknown"] += 1
            values.update(pending)
            pending.clear()

        for line in dump:
            head = line[:1]
            if head == "#":
                commit(time_ps)
                try:
                    time_ps = int(line[1:]) * step_ps
                except ValueError:
                    raise CheckError(f"{name}: cannot read the time '{line.strip()}' in {vcd.name}")
                if first_ps is None:
                    first_ps = time_ps
                last_ps = time_ps
            elif head in ("0", "1"):
                known += 1
                code = line[1:].strip()
                if code in values:
                    pending[code] = head
            elif head in ("x", "z", "X", "Z"):
                code = line[1:].strip()
                if code in values:
                    pending[code] = head.lower()
            elif head in ("b", "B"):
                parts = line.split()
                if len(parts) == 2:
                    value = parts[0][1:].lower()
                    if "x" not in value and "z" not in value:
                        known += 1
                    if parts[1] in values:
                        pending[parts[1]] = value
        commit(time_ps)

    if first_ps is None:
        fail(f"{name}: the activity {vcd.name} holds no time step")
    return {"step_ps": step_ps, "first_ps": first_ps, "last_ps": last_ps, "core_edges": core_edges,
            "changes": changes}


def check_window(name, window, begin_ps, end_ps, activity, period_ps, ended):
    """Fail a window that the dump does not cover or that holds no activity."""
    if activity["first_ps"] > begin_ps:
        fail(f"activity of {name} starts at {activity['first_ps'] / 1e3:.3f} ns, after the window {window} starts "
             f"at {begin_ps / 1e3:.3f} ns")
    cycles = round((end_ps - begin_ps) / period_ps)
    edges = sum(1 for edge in activity["core_edges"] if begin_ps <= edge < end_ps)
    changes = sum(count for at, count in activity["changes"].items() if begin_ps <= at < end_ps)
    if changes == 0 or edges == 0:
        fail(f"{name}: no activity in the window {window}: {changes} value changes and {edges} core_clk edges "
             f"in {cycles} cycles")
    if activity["last_ps"] < end_ps or not ended:
        fail(f"activity of {name} ends at {activity['last_ps'] / 1e3:.3f} ns, before the window {window} ends "
             f"at {end_ps / 1e3:.3f} ns")
    if edges != cycles:
        raise CheckError(f"{name}: {edges} core_clk edges in the window {window}, expected {cycles}")
    say(CHECK, f"{name}: window {window} holds {changes} value changes and {edges} core_clk edges")


def concurrent_windows(name, macros, march_ps, period_ps):
    """Runs of core_clk edges in the march at which every macro is accessed, and the macros' last accesses."""
    begin_ps, end_ps = march_ps
    accessed = {}
    for macro in macros:
        for at, _ in macro["accesses"]:
            if begin_ps <= at < end_ps:
                accessed[at] = accessed.get(at, 0) + 1
    edges = sorted({edge for macro in macros for edge in macro["edges"] if begin_ps <= edge < end_ps})
    runs = []
    for edge in edges:
        if accessed.get(edge, 0) == len(macros):
            if runs and abs(edge - runs[-1][1] - period_ps) < 1:
                runs[-1][1] = edge
            else:
                runs.append([edge, edge])
    last = {macro["name"]: max((at for at, _ in macro["accesses"] if begin_ps <= at < end_ps), default=None)
            for macro in macros}
    first = min((at for at, count in accessed.items()), default=None)
    if not runs or first is None or None in last.values():
        fail(f"{name}: no cycle of the march accesses all {len(macros)} macros")
    return runs, first, last


# Layout tool

def run_layout(name, env, log):
    command = arguments.layout.format(script=SCRIPT)
    log.with_suffix(".cmd").write_text(" ".join(f"{key}={value}" for key, value in env.items()) + " " + command + "\n")
    say(CHECK, f"{name}: power and drop in the layout tool (log {os.path.relpath(log.absolute(), ROOT)})")
    start = time.monotonic()
    process = subprocess.Popen(command, shell=True, cwd=ROOT, env=dict(os.environ, **env), stdout=subprocess.PIPE,
                               stderr=subprocess.STDOUT, text=True, start_new_session=True)
    try:
        output, _ = process.communicate(timeout=arguments.timeout)
    except subprocess.TimeoutExpired:
        os.killpg(process.pid, signal.SIGKILL)
        output, _ = process.communicate()
        log.write_text(output)
        raise CheckError(f"{name}: the layout tool timed out after {arguments.timeout} s")
    log.write_text(output)
    say(CHECK, f"{name}: layout tool exit {process.returncode} after {time.monotonic() - start:.0f} s")
    if process.returncode != 0 or "ir_modes: done" not in output:
        tail = "\n".join(output.splitlines()[-10:])
        raise CheckError(f"{name}: the layout tool failed (exit {process.returncode})\n{tail}")


def read_annotation(name, path):
    if not path.is_file():
        raise CheckError(f"{name}: no annotation report {path.name}")
    counts = {}
    for line in path.read_text().splitlines():
        if not line.strip():
            continue
        match = re.fullmatch(r"\s*([A-Za-z][\w -]*?)\s+(\d+)\s*", line)
        if not match:
            raise CheckError(f"{name}: cannot read '{line}' in {path.name}")
        counts[match.group(1)] = int(match.group(2))
    if "vcd" not in counts or sum(counts.values()) == 0:
        raise CheckError(f"{name}: {path.name} gives no count of pins annotated from the dump")
    return counts


def read_power(name, path):
    """Power of the logic, every group of report_power but Macro, in mW."""
    try:
        groups = json.loads(path.read_text())
        total = {part: float(groups["Total"][part]) for part in ("internal", "switching", "leakage", "total")}
        macro = float(groups["Macro"]["total"])
    except (OSError, ValueError, KeyError, TypeError) as error:
        raise CheckError(f"{name}: cannot read {path.name}: {error}")
    logic = total["total"] - macro
    if logic <= 0:
        fail(f"{name}: {path.name} gives the logic no power")
    return {"logic_mw": logic * 1e3, "macro_liberty_mw": macro * 1e3}


DROP_FIELDS = {"Net": "net", "Corner": "corner", "Total power": "power_w", "Supply voltage": "supply_v",
               "Worstcase voltage": "worst_v", "Average voltage": "average_v", "Average IR drop": "average_drop_v",
               "Worstcase IR drop": "worst_drop_v", "Percentage drop": "drop_pct"}


def drop_block(path):
    """The IR report block of a solver log: every line of it is read, and every field must be there."""
    if not path.is_file():
        raise CheckError(f"no drop report {path.name}")
    lines = path.read_text().splitlines()
    try:
        first = next(index for index, line in enumerate(lines) if line.startswith("#") and "IR report" in line)
        last = next(index for index in range(first + 1, len(lines)) if lines[index].startswith("####"))
    except StopIteration:
        raise CheckError(f"{path.name} holds no whole IR report block")
    found = {}
    for line in lines[first + 1:last]:
        match = re.fullmatch(r"([A-Za-z][A-Za-z ]*?)\s*:\s*(\S+)(?:\s+(V|W|%))?\s*", line)
        if not match or match.group(1) not in DROP_FIELDS:
            raise CheckError(f"{path.name}: cannot read '{line}'")
        key = DROP_FIELDS[match.group(1)]
        if key in ("net", "corner"):
            found[key] = match.group(2)
        else:
            try:
                found[key] = float(match.group(2))
            except ValueError:
                raise CheckError(f"{path.name}: cannot read the number in '{line}'")
    missing = [field for field, key in DROP_FIELDS.items() if key not in found]
    if missing:
        raise CheckError(f"{path.name}: the IR report has no {', '.join(missing)}")
    return found


def read_drop(path, rail, supply):
    """The drop report of one rail, at TT and at the sources' supply."""
    found = drop_block(path)
    if found["net"] != rail or found["corner"] != "tt":
        raise CheckError(f"{path.name}: the report is of net {found['net']} at corner {found['corner']}, "
                         f"not {rail} at tt")
    if abs(found["supply_v"] - supply) > 1e-6:
        raise CheckError(f"{path.name}: supply {found['supply_v']} V, not the sources' {supply} V")
    if found["power_w"] <= 0 or found["worst_drop_v"] <= 0:
        raise CheckError(f"{path.name}: power {found['power_w']} W and worst drop {found['worst_drop_v']} V")
    # the drop is printed to three figures and its percentage to two places
    if abs(100.0 * found["worst_drop_v"] / supply - found["drop_pct"]) > 0.006 * found["drop_pct"] + 0.006:
        raise CheckError(f"{path.name}: {found['drop_pct']} % is not {found['worst_drop_v']} V of {supply} V")
    return found


def worst_instance(path, rail, supply):
    """The instance pin with the largest drop in the voltage file, and that drop; the file is then removed."""
    worst = (None, -1.0)
    with path.open() as table:
        header = table.readline().strip().split(",")
        if header[:1] != ["Instance"] or header[-1:] != ["Voltage"]:
            raise CheckError(f"cannot read the header of {path.name}")
        for line in table:
            fields = line.rsplit(",", 1)
            # the solver holds VSS at the sources' voltage too, so its drop is a rise above them
            voltage = float(fields[1])
            drop = supply - voltage if rail == "VDD" else voltage - supply
            if drop > worst[1]:
                worst = (fields[0].split(",")[0], drop)
    path.unlink()
    if worst[0] is None:
        raise CheckError(f"{path.name} gives no pin")
    return worst


# The sign-off command's figures

SIGNOFF_TOTAL = re.compile(r"(\d+(?:\.\d+)?) mW on the run (\S+), mode (\w+), corner (\w+)")
SIGNOFF_WINDOW = re.compile(r"activity is counted from (\d+(?:\.\d+)?) to (\d+(?:\.\d+)?) ns.*")
SIGNOFF_DROP = re.compile(r"(\d+(?:\.\d+)?) % \(at most [\d.]+\), (\d+(?:\.\d+)?) mV at (\S+).*")


def read_signoff(folder):
    """Power and drop of a sign-off run: the power and ir checks of its report.json, and each rail's solver log."""
    where = simulation.shown(folder)
    path = folder / "report.json"
    try:
        checks = json.loads(path.read_text())["checks"]
    except (OSError, ValueError, KeyError, TypeError) as error:
        raise CheckError(f"cannot read the sign-off report {simulation.shown(path)}: {error}")

    def check(name):
        found = checks.get(name) if isinstance(checks, dict) else None
        if not isinstance(found, dict):
            raise CheckError(f"{where}: the sign-off report has no {name} check")
        if found.get("status") not in ("pass", "fail"):
            raise CheckError(f"{where}: the {name} check ended '{found.get('status')}', with no figures")
        return found

    def text(found, name, pattern, what):
        for entry in found.get("items", []) + [{"name": "note", "text": note} for note in found.get("notes", [])]:
            if entry.get("name") == name:
                match = pattern.fullmatch(entry.get("text", ""))
                if match:
                    return match
        raise CheckError(f"{where}: the sign-off report has no {what}")

    power = check("power")
    try:
        power_mw = float(power["figures"]["power_mw"]["value"])
    except (KeyError, TypeError, ValueError):
        raise CheckError(f"{where}: the power check gives no figure power_mw")
    total = text(power, "total", SIGNOFF_TOTAL, "total power item")
    window = text(power, "note", SIGNOFF_WINDOW, "note of the activity window")
    figures = {"folder": where, "power_mw": power_mw, "run": total.group(2), "mode": total.group(3),
               "corner": total.group(4), "window_ns": (float(window.group(1)), float(window.group(2))), "rails": {}}

    ir = check("ir")
    for rail in RAILS:
        match = text(ir, f"drop/{rail}", SIGNOFF_DROP, f"drop/{rail} item in the ir check")
        log = drop_block(folder / "ir" / f"{rail}.log")
        if log["net"] != rail:
            raise CheckError(f"{where}: ir/{rail}.log is of net {log['net']}")
        # the log prints three figures, the item four places of the percentage
        if abs(log["power_w"] * 1e3 - power_mw) > 0.006 * power_mw:
            raise CheckError(f"{where}: ir/{rail}.log solved {log['power_w'] * 1e3:.3g} mW, the power check "
                             f"gives {power_mw:.3f} mW")
        if abs(log["worst_drop_v"] * 1e3 - float(match.group(2))) > 0.006 * float(match.group(2)):
            raise CheckError(f"{where}: ir/{rail}.log gives a worst drop of {log['worst_drop_v'] * 1e3:.3g} mV, "
                             f"the ir check {match.group(2)} mV")
        figures["rails"][rail] = {"drop_pct": float(match.group(1)), "drop_mv": float(match.group(2)),
                                  "at": match.group(3), "average_mv": log["average_drop_v"] * 1e3,
                                  "power_mw": log["power_w"] * 1e3}
    return figures


# One mode

def bist_windows(activity, macros, march, found, period_ps, ended):
    """Windows of the BIST run: the whole march, the march to the first macro's last access, and each run of
    edges at which every macro is accessed. The longest of those runs is the headline."""
    check_window("bist", "march", *march, activity, period_ps, ended)
    runs, first, last = concurrent_windows("bist", macros, march, period_ps)
    stop = min(last.values())
    stopping = sorted(macro for macro, at in last.items() if at == stop)
    say(CHECK, f"bist: first access of the march at {first / 1e3:.3f} ns, first macro to finish: "
               f"{', '.join(stopping)} at {stop / 1e3:.3f} ns")
    windows = {"march": (march, "the whole march, as make workload-power takes it", False),
               "to_first_done": ((round(first - period_ps / 4), round(stop + period_ps * 3 / 4)),
                                 "from the march's first access to the first macro's last", False)}
    for index, (low, high) in enumerate(runs):
        say(CHECK, f"bist: all {len(macros)} macros accessed at every edge from {low / 1e3:.3f} to "
                   f"{high / 1e3:.3f} ns, {round((high - low) / period_ps) + 1} cycles")
        windows[f"all_{index}"] = ((round(low - period_ps / 4), round(high + period_ps * 3 / 4)),
                                   "every macro accessed at every edge", True)
    longest = max(range(len(runs)), key=lambda index: (runs[index][1] - runs[index][0], -index))

    # compare the bench's own figures, whole cycles from mid-cycle to mid-cycle, with the longest run.
    # The bench prints them rounded to whole ns, half away from zero, so each must be its bound so rounded.
    low, high = runs[longest]
    if "bist_all_start_ns" in found and "bist_all_end_ns" in found:
        bench_window = (float(found["bist_all_start_ns"]), float(found["bist_all_end_ns"]))
        expected = (round(low - period_ps / 2), round(high + period_ps / 2))
        rounded = [(bound + 500) // 1000 for bound in expected]
        if any(figure != whole for figure, whole in zip(bench_window, rounded)):
            fail(f"bist: the bench gives bist_all_start_ns {bench_window[0]} and bist_all_end_ns "
                 f"{bench_window[1]}, the activity {expected[0] / 1e3:.3f} and {expected[1] / 1e3:.3f}")
        say(CHECK, f"bist: the bench's bist_all_start_ns {bench_window[0]:g} and bist_all_end_ns "
                   f"{bench_window[1]:g} bound the longest run, as the activity shows "
                   f"({expected[0] / 1e3:.3f} and {expected[1] / 1e3:.3f} ns, "
                   f"{expected[0] - bench_window[0] * 1e3:+.0f} and {expected[1] - bench_window[1] * 1e3:+.0f} ps "
                   f"from the figures)")
    else:
        say(CHECK, "bist: the bench prints no bist_all_start_ns and bist_all_end_ns, so no figure of its own "
                   "is compared with the longest run")
    for window, (bounds, _, _) in windows.items():
        if window != "march":
            check_window("bist", window, *bounds, activity, period_ps, ended)
    return windows, f"all_{longest}"


def macro_power(windows, macros, macro_mw, period_ps, each=False):
    """Each macro's access power in each window, at its own accesses and at one access every clock edge.

    With each, the upper figure is macro_mw whatever the accesses, as the sign-off command adds it to every instance.
    """
    table = []
    window_data = {}
    for window, ((low, high), what, judged) in windows.items():
        window_ns = (high - low) / 1e3
        rates = {master: [] for master in MACRO_COUNTS}
        data = {"name": window, "what": what, "judged": judged, "start_ns": low / 1e3, "end_ns": high / 1e3,
                "ns": window_ns, "cycles": round(window_ns * 1e3 / period_ps), "macros": []}
        for macro in macros:
            accesses = [write for at, write in macro["accesses"] if low <= at < high]
            edges = sum(1 for at in macro["edges"] if low <= at < high)
            # each access takes macro_mw for one core cycle of --period-ns, the cycle at which the settings give it
            own_mw = macro_mw[macro["master"]] * len(accesses) * arguments.period_ns / window_ns
            upper_mw = macro_mw[macro["master"]] * (1.0 if each else edges * arguments.period_ns / window_ns)
            rates[macro["master"]].append(len(accesses) / max(edges, 1))
            data["macros"].append({"name": macro["name"], "master": macro["master"], "reads": accesses.count(False),
                                   "writes": accesses.count(True), "edges": edges, "own_mw": own_mw,
                                   "upper_mw": upper_mw})
            table.append(f"{window} {macro['name']} {own_mw * 1e-3:.9e} {upper_mw * 1e-3:.9e}")
        data["rates"] = {master: sum(values) / len(values) for master, values in rates.items()}
        data["macro_mw"] = sum(macro["own_mw"] for macro in data["macros"])
        window_data[window] = data
    return window_data, table


def read_window(name, out, data, supply):
    """The annotation, power and drop reports of one window."""
    counts = read_annotation(name, Path(f"{out}_{data['name']}_annotation.rpt"))
    data["pins"] = sum(counts.values())
    data["annotated"] = counts["vcd"]
    data["annotated_pct"] = 100.0 * counts["vcd"] / data["pins"]
    data["corners"] = {}
    for corner in CORNERS:
        power = read_power(name, Path(f"{out}_{data['name']}_{corner}.json"))
        data["corners"][corner] = dict(power, macro_mw=data["macro_mw"], total_mw=power["logic_mw"] + data["macro_mw"])
    typical = data["corners"]["tt"]
    data["upper_mw"] = (typical["logic_mw"] + typical["macro_liberty_mw"]
                        + sum(macro["upper_mw"] for macro in data["macros"]))
    data["drop"] = {}
    for basis in ("own", "upper"):
        data["drop"][basis] = {}
        for rail in RAILS:
            drop = read_drop(Path(f"{out}_{data['name']}_{basis}_{rail}.rpt"), rail, supply)
            expected = typical["total_mw"] if basis == "own" else data["upper_mw"]
            if abs(drop["power_w"] * 1e3 - expected) > max(0.01 * expected, 0.05):
                raise CheckError(f"{name}: the solver took {drop['power_w'] * 1e3:.3f} mW in {data['name']} "
                                 f"({basis}), the power report {expected:.3f} mW")
            drop["worst_instance"], drop["worst_pin_drop_v"] = worst_instance(
                Path(f"{out}_{data['name']}_{basis}_{rail}.csv"), rail, supply)
            data["drop"][basis][rail] = drop
    if data["annotated_pct"] < MIN_ANNOTATED_PCT:
        fail(f"{name}: {data['annotated_pct']:.2f} % of pins annotated from the activity in {data['name']}, "
             f"under {MIN_ANNOTATED_PCT:.0f} %")
    return data


def dump_period(name, spec, activity, clock):
    """The core_clk period of a mode in ps: the main bench's over its run, the scan bench's in the dump.

    Each rising edge in the dump must follow the one before by the requested
    period. A dump with fewer than two rising edges leaves the main bench's
    period as timed over its run, and the window checks then find the activity
    missing.
    """
    rises = activity["core_edges"]
    intervals = {later - earlier for earlier, later in zip(rises, rises[1:])}
    if intervals:
        mismatch = simulation.period_failure(name, "in the dump", intervals, requested_period(spec))
        if mismatch:
            fail(mismatch)
    if clock:
        return clock["period_ps"][0]
    if not intervals:
        raise CheckError(f"{name}: the dump holds {len(rises)} core_clk rising edges, too few to time the clock")
    period_ps = (rises[-1] - rises[0]) / (len(rises) - 1)
    say(CHECK, f"{name}: core_clk simulated at {period_ps:g} ps a cycle over the {len(rises)} rising edges of the dump")
    return period_ps


def placed_window(name, spec, start, end, clock):
    """A window whose figures the bench prints in whole ns, moved to the nearest falling edges of core_clk."""
    period_ps = clock["period_ps"][0]
    falls = simulation.clock_falls(name, clock, round(start * 1e3) - period_ps, round(end * 1e3) + period_ps)
    bounds = []
    moves = []
    for figure, value in zip(spec["window"], (start, end)):
        edge, move = simulation.place_on_edge(name, figure, value, falls, period_ps)
        bounds.append(edge)
        moves.append(move)
        say(CHECK, f"{name}: {figure} {value:g} placed on the falling edge at {edge / 1e3:.3f} ns, {move:+d} ps away")
    return tuple(bounds), moves


def run_mode(name, spec, files, sdc, macros, macro_mw, supply):
    """Activity, windows, power and drop of one mode."""
    work = arguments.work
    vcd = work / f"{name}.vcd"
    start, end, ended, found, clock = activity_run(name, spec, files, vcd)
    say(CHECK, f"{name}: reading the activity")
    macros = [dict(macro) for macro in macros]
    activity = scan_dump(name, vcd, [spec["bench"], "dut"], macros)
    period_ps = dump_period(name, spec, activity, clock)
    if name == "bist":
        # the march is bounded by edges; each window starts a quarter cycle ahead of its first edge
        march = (round(start * 1e3 - period_ps / 4), round(end * 1e3 - period_ps / 4))
        windows, headline = bist_windows(activity, macros, march, found, period_ps, ended)
    else:
        moves = [0, 0]
        if spec.get("whole_ns"):
            bounds, moves = placed_window(name, spec, start, end, clock)
        else:
            bounds = (round(start * 1e3), round(end * 1e3))
        windows, headline = {name: (bounds, description(spec), True)}, name
        check_window(name, name, *bounds, activity, period_ps, ended)
    unknown = [f"{macro['name']} at {macro['unknown']} edges" for macro in macros if macro["unknown"]]
    if unknown:
        fail(f"{name}: unknown enable or write on {', '.join(unknown)}")

    window_data, table = macro_power(windows, macros, macro_mw, period_ps, spec.get("macro_each", False))
    if name != "bist":
        window_data[name].update(figures=spec["window"], moved_ps=moves)
    (work / f"{name}_macros.txt").write_text("\n".join(table) + "\n")
    (work / f"{name}_windows.txt").write_text("".join(
        f"{window} {round(low / activity['step_ps'])} {round(high / activity['step_ps'])}\n"
        for window, ((low, high), _, _) in windows.items()))

    out = work / name
    for stale in list(work.glob(f"{name}_*.rpt")) + list(work.glob(f"{name}_*.json")):
        stale.unlink()
    sources = arguments.vsrc or arguments.netlist.parent
    env = {"IR_DB": str(arguments.db.resolve()), "IR_SPEF": str(arguments.spef.resolve()),
           "IR_SDC": sdc, "IR_VCD": str(vcd.resolve()), "IR_SCOPE": f"{spec['bench']}/dut",
           "IR_WINDOWS": str((work / f"{name}_windows.txt").resolve()),
           "IR_MACROS": str((work / f"{name}_macros.txt").resolve()),
           "IR_VSRC_VDD": str((sources / "ir_sources_VDD.vsrc").resolve()),
           "IR_VSRC_VSS": str((sources / "ir_sources_VSS.vsrc").resolve()),
           "IR_OUT": str(out.resolve()), "IR_EDIT": str(arguments.layout_edit or "")}
    run_layout(name, env, work / f"{name}_layout.log")

    result = {"name": name, "what": description(spec), "period_ns": period_ps / 1e3, "limit": spec["limit"],
              "windows": [read_window(name, out, data, supply) for data in window_data.values()]}
    result["headline"] = next(window for window in result["windows"] if window["name"] == headline)
    judged = [window["corners"]["tt"]["total_mw"] for window in result["windows"] if window["judged"]]
    result["spread"] = (min(judged), max(judged))
    return result


# Report

def mode_lines(result, limit):
    lines = [f"{result['name']}: {result['what']}"]
    for window in result["windows"]:
        marker = " (judged)" if window["judged"] else ""
        lines.append(f"  window {window['name']}{marker}: {window['start_ns']:.3f} to {window['end_ns']:.3f} ns, "
                     f"{window['cycles']} cycles of {result['period_ns']} ns ({window['ns']:.1f} ns)")
        if any(window.get("moved_ps", [])):
            moved = " and ".join(f"{figure} by {move:+d} ps" for figure, move in
                                 zip(window["figures"], window["moved_ps"]))
            lines.append(f"    bounds on core_clk's nearest falling edges: {moved}")
        lines.append(f"    pins annotated from the activity: {window['annotated']} of {window['pins']} "
                     f"({window['annotated_pct']:.2f} %)")
        rates = ", ".join(f"{master} {window['rates'][master]:.3f}" for master in MACRO_COUNTS)
        lines.append(f"    macro accesses per core_clk edge, mean of each master: {rates}")
        lines.append(f"    power, mW             {'TT':>8} {'SS':>8}")
        for label, key in (("logic", "logic_mw"), ("macros' access", "macro_mw"), ("total", "total_mw")):
            lines.append(f"    {label:21} " + " ".join(f"{window['corners'][corner][key]:8.3f}" for corner in CORNERS))
        lines.append(f"    macros' liberty power, left out above: {window['corners']['tt']['macro_liberty_mw']:.3f} mW at TT")
        for rail in RAILS:
            own = window["drop"]["own"][rail]
            upper = window["drop"]["upper"][rail]
            verdict = "pass" if own["drop_pct"] <= limit else "ABOVE"
            basis = "at the sign-off command's basis" if result["name"] == "signoff" else "upper bound"
            lines.append(f"    {rail} drop at TT, {own['supply_v']:.2f} V: {own['drop_pct']:.2f} % "
                         f"({own['worst_drop_v'] * 1e3:.3g} mV at {own['power_w'] * 1e3:.3g} mW), {verdict} against "
                         f"{limit} %, worst at {own['worst_instance']}; {basis} {upper['drop_pct']:.2f} % "
                         f"({upper['worst_drop_v'] * 1e3:.3g} mV at {upper['power_w'] * 1e3:.3g} mW)")
    return lines


def percent_apart(own, signoff):
    return 100.0 * (own - signoff) / signoff


def signoff_lines(result, signoff, tolerance=SIGNOFF_TOLERANCE_PCT):
    """The signoff mode at the sign-off command's basis against the figures of its power and ir checks."""
    window = result["headline"]
    drops = window["drop"]["upper"]
    power_mw = drops["VDD"]["power_w"] * 1e3
    length = signoff["window_ns"][1] - signoff["window_ns"][0]
    lines = [f"signoff: the own solver on the sign-off command's IR workload against the run in {signoff['folder']}",
             f"  workload: own {window['start_ns']:.3f} to {window['end_ns']:.3f} ns ({window['ns']:.1f} ns), "
             f"sign-off {signoff['window_ns'][0]:g} to {signoff['window_ns'][1]:g} ns ({length:g} ns), "
             f"{signoff['run']} in mode {signoff['mode']} at TT",
             f"  power: own {power_mw:.3f} mW (logic {window['corners']['tt']['logic_mw']:.3f}, macros' liberty "
             f"{window['corners']['tt']['macro_liberty_mw']:.3f}, macro_mw "
             f"{sum(macro['upper_mw'] for macro in window['macros']):.3f}), sign-off {signoff['power_mw']:.3f} mW, "
             f"{percent_apart(power_mw, signoff['power_mw']):+.1f} %",
             f"  {'rail':4}  {'own worst':>18}  {'sign-off worst':>18}  {'diff':>7}  {'own average':>11}  "
             f"{'sign-off average':>16}  {'diff':>7}"]
    over = []
    if abs(percent_apart(power_mw, signoff["power_mw"])) > tolerance:
        over.append(f"power {percent_apart(power_mw, signoff['power_mw']):+.1f} %")
    for rail in RAILS:
        own, theirs = drops[rail], signoff["rails"][rail]
        worst_mv = own["worst_pin_drop_v"] * 1e3
        worst = percent_apart(100.0 * own["worst_pin_drop_v"] / own["supply_v"], theirs["drop_pct"])
        average = percent_apart(own["average_drop_v"] * 1e3, theirs["average_mv"])
        lines.append(f"  {rail:4}  {100.0 * own['worst_pin_drop_v'] / own['supply_v']:6.3f} % {worst_mv:6.2f} mV  "
                     f"{theirs['drop_pct']:6.3f} % {theirs['drop_mv']:6.3g} mV  {worst:+6.1f}%  "
                     f"{own['average_drop_v'] * 1e3:8.2f} mV  {theirs['average_mv']:13.2f} mV  {average:+6.1f}%")
        lines.append(f"        worst at {own['worst_instance']} (own), {theirs['at']} (sign-off)")
        over += [f"{rail} {what} {value:+.1f} %" for what, value in (("worst", worst), ("average", average))
                 if abs(value) > tolerance]
    lines.append(f"  over {tolerance:g} %: {', '.join(over) if over else 'none'}")
    return lines


def body():
    work = arguments.work
    work.mkdir(parents=True, exist_ok=True)
    macro_mw, limit, signoff_workload, constraints, power = read_configuration()
    config, limits = simulation.shown(arguments.config), simulation.shown(arguments.limits)

    # a saved drop report alone, read as the check reads it
    if arguments.parse_report:
        say(CHECK, f"reading the drop report {arguments.parse_report}")
        report = read_drop(arguments.parse_report, "VDD", 0.7)
        say(CHECK, f"read {report['drop_pct']} % on {report['net']}")
        return True

    names = arguments.modes.split()
    unknown = [name for name in names if name not in MODES]
    if unknown or not names:
        raise CheckError(f"unknown modes {' '.join(unknown)}; choose from {' '.join(MODES)}")

    # the sign-off run's figures, read before anything is simulated
    signoff = None
    if "signoff" in names or arguments.parse_signoff:
        if arguments.signoff_report is None:
            raise CheckError("the signoff mode needs --signoff-report, the folder of a sign-off run of power and ir")
        signoff = read_signoff(arguments.signoff_report)
        set_signoff_mode(power, constraints)
        say(CHECK, f"sign-off run {signoff['folder']}: {signoff['power_mw']:.3f} mW on {signoff['run']} from "
                   f"{signoff['window_ns'][0]:g} to {signoff['window_ns'][1]:g} ns, mode {signoff['mode']}, "
                   f"corner {signoff['corner']}")
        for rail, figures in signoff["rails"].items():
            say(CHECK, f"sign-off run: {rail} worst {figures['drop_pct']} % ({figures['drop_mv']} mV) at "
                       f"{figures['at']}, average {figures['average_mv']:.3g} mV")
        if signoff["run"] != signoff_workload or signoff["mode"] != MODES["signoff"]["signoff_mode"]:
            raise CheckError(f"the sign-off run took its power on {signoff['run']} in mode {signoff['mode']}, "
                             f"[power] of {config} gives {signoff_workload} in mode {MODES['signoff']['signoff_mode']}")
        if signoff["corner"].lower() != "tt":
            raise CheckError(f"the sign-off run took its power at corner {signoff['corner']}, not TT")
        if arguments.parse_signoff:
            return True
    folder = arguments.reports or work
    folder.mkdir(parents=True, exist_ok=True)
    for stale in [folder / "ir_modes.rpt"] + [folder / f"ir_{name}.rpt" for name in names]:
        stale.unlink(missing_ok=True)
    for option in ("simulator", "layout", "netlist", "db", "spef"):
        if getattr(arguments, option) is None:
            raise CheckError(f"--{option} is needed")
    for path, what in ((arguments.netlist, "netlist"), (arguments.db, "database"), (arguments.spef, "parasitics"),
                       (ROOT / SCRIPT, "script")):
        if not path.is_file():
            raise CheckError(f"{what} {path} is missing")
    if arguments.netlist.stem != arguments.db.stem:
        raise CheckError(f"the netlist {arguments.netlist.name} and the database {arguments.db.name} are of different stages")
    for source in arguments.sim_source + ([arguments.layout_edit] if arguments.layout_edit else []):
        if not source.is_file():
            raise CheckError(f"bad input {source} is missing")
        say(CHECK, f"bad input {source.name}")
    supply, source_counts = read_sources(arguments.vsrc or arguments.netlist.parent)
    say(CHECK, f"netlist {arguments.netlist}, database {arguments.db}, parasitics {arguments.spef}")
    say(CHECK, f"sources at {supply} V: {source_counts['VDD']} on VDD, {source_counts['VSS']} on VSS; "
               f"limit {limit} % on each rail from {limits}")
    sdc = mode_constraints(constraints, names)
    say(CHECK, f"macro power, the IR workload and the constraints from {config}: "
               + ", ".join(f"{name} {sdc[name]}" for name in names))
    say(CHECK, f"core_clk asked at {arguments.period_ns:g} ns in the workload, BIST and capture runs, "
               f"{SHIFT_PERIOD_NS:g} ns in the shift")

    macros, flops = read_netlist(arguments.netlist)
    design = simulation.design_files(CHECK, arguments.netlist, work)
    monitors = {"its_tb": write_monitor("its_tb", flops, arguments.netlist, work / "ir_window_its_tb.sv")}
    clock_monitor = simulation.write_clock_monitor("its_tb", work / "core_clock_monitor.sv")
    bench_files = {"its_tb": design + main_bench() + [monitors["its_tb"], clock_monitor] + arguments.sim_source}
    if any(MODES[name]["bench"] == "scan_power_tb" for name in names):
        lengths = chain_lengths(arguments.chains or arguments.netlist.parent / "scan_chains.txt")
        package = write_chain_package(lengths, work / "scan_chain_map.sv")
        monitors["scan_power_tb"] = write_monitor("scan_power_tb", None, arguments.netlist, work / "ir_window_scan.sv")
        bench_files["scan_power_tb"] = design + [package, SCAN_BENCH, monitors["scan_power_tb"]]
        say(CHECK, f"16 chains of {min(lengths)} to {max(lengths)} flops")

    results = []
    passed = True
    for name in names:
        try:
            result = run_mode(name, MODES[name], bench_files[MODES[name]["bench"]], sdc[name], macros, macro_mw,
                              supply)
            results.append(result)
            for line in mode_lines(result, limit):
                say(CHECK, line)
        except ModeFailure as failure:
            say(CHECK, f"FAIL {failure}")
            passed = False

    # summary: each mode at the power of its headline window; every judged window counts against the limit
    summary = {}
    over_limit = []
    for result in results:
        if result["name"] == "signoff":
            summary["signoff"] = signoff_lines(result, signoff)
            continue
        window = result["headline"]
        drops = {rail: window["drop"]["own"][rail] for rail in RAILS}
        worst = max(judged["drop"]["own"][rail]["drop_pct"] for judged in result["windows"] if judged["judged"]
                    for rail in RAILS)
        above = worst > limit
        if above and result["limit"]:
            over_limit.append(result["name"])
        status = "pass" if not above else ("FAIL" if result["limit"] else
                                           "above, not a sign-off limit: the tester must slow the shift clock or "
                                           "split the capture")
        summary[result["name"]] = [f"{result['name']:9} {window['name']:10} {window['cycles']:6d} cycles "
                       f"{window['corners']['tt']['total_mw']:8.3f} mW TT {window['corners']['ss']['total_mw']:8.3f} mW SS  "
                       f"VDD {drops['VDD']['drop_pct']:.2f} % {drops['VDD']['worst_drop_v'] * 1e3:.3g} mV  "
                       f"VSS {drops['VSS']['drop_pct']:.2f} % {drops['VSS']['worst_drop_v'] * 1e3:.3g} mV  {status}"]
        low, high = result["spread"]
        if high > low:
            summary[result["name"]].append(f"{'':9} the {len([w for w in result['windows'] if w['judged']])} judged windows take "
                           f"{low:.3f} to {high:.3f} mW at TT and {worst:.2f} % at most on either rail")
    summary_lines = [line for lines in summary.values() for line in lines]
    limited = [result for result in results if result["limit"]]
    heavier = None
    if len(limited) == 2:
        first, second = sorted(limited, key=lambda result: result["headline"]["corners"]["tt"]["total_mw"], reverse=True)
        difference = first["headline"]["corners"]["tt"]["total_mw"] - second["headline"]["corners"]["tt"]["total_mw"]
        heavier = (f"{CHECK}: the IR workload is {first['name']} ({first['headline']['name']}), heavier than "
                   f"{second['name']} by {difference:.3f} mW at TT "
                   f"({100.0 * difference / second['headline']['corners']['tt']['total_mw']:.1f} %); "
                   f"[power] of {config} runs {signoff_workload}")
    for name in over_limit:
        simulation.failure_lines.append(f"{name}: drop above {limit} %")
        passed = False

    header = ["# Power and static IR drop, written by tests/ir_modes.py",
              f"# netlist {arguments.netlist}, database {arguments.db}, parasitics {arguments.spef}",
              f"# activity: zero-delay simulation of the netlist, read by {SCRIPT} over each window (read_vcd -nets)",
              f"# logic: report_power at TT and SS, every group but Macro, with each mode's constraints of {config}; "
              f"macros: [power] macro_mw of {config} for each access, taken over one core cycle of "
              f"{arguments.period_ns:g} ns, over the window",
              f"# drop: analyze_power_grid at TT with the bump sources at {supply} V, the macros at their access "
              f"power; the upper bound adds the macros' liberty power and takes every macro accessed at every clock edge",
              f"# limit: {limit} % of {limits} on each rail at the mode's own power, for the all-hit and BIST "
              f"workloads",
              f"# core_clk: {arguments.period_ns:g} ns asked for in the workload, BIST and capture runs, "
              f"{SHIFT_PERIOD_NS:g} ns in the shift; cycles are counted at the period each run simulated, and "
              f"bounds that the bench prints in whole ns are moved to the nearest falling edge"]
    if signoff:
        header.append(f"# signoff: the drop at the sign-off command's basis, the logic at TT with each macro at its "
                      f"liberty power plus macro_mw, against the power and ir checks of {signoff['folder']}")
    header.append("")
    heading = "mode      window     length       power at TT and SS     worst drop on each rail"
    text = list(header)
    for result in results:
        lines = mode_lines(result, limit)
        text += lines + [""]
        (folder / f"ir_{result['name']}.rpt").write_text(
            "\n".join(header + lines + ["", heading] + summary[result["name"]]) + "\n")
    text += [heading] + summary_lines
    if heavier:
        text.append(heavier)
    text += [f"{CHECK}: FAIL {line}" for line in simulation.failure_lines]
    report = folder / "ir_modes.rpt"
    report.write_text("\n".join(text) + "\n")
    (work / "ir_modes.json").write_text(json.dumps({"netlist": str(arguments.netlist), "db": str(arguments.db),
                                                    "spef": str(arguments.spef), "config": config,
                                                    "limits": limits, "limit_pct": limit,
                                                    "period_ns": arguments.period_ns, "modes": results,
                                                    "signoff": signoff},
                                                   indent=1, default=str) + "\n")
    for line in summary_lines:
        say(CHECK, line)
    if heavier:
        say(CHECK, heavier.split(": ", 1)[1])
    say(CHECK, f"report {os.path.relpath(report.absolute(), ROOT)}")
    if signoff:
        say(CHECK, f"comparison with the sign-off run in {os.path.relpath((folder / 'ir_signoff.rpt').absolute(), ROOT)}")
    return passed


def main():
    """Exit 0 when the check passes, 1 when it fails and 2 when it cannot run.

    With --must-fail, a pattern, the check runs on a bad input: it exits 0 only
    when the check failed or could not run with a message that matches the pattern.
    """
    start = time.monotonic()
    error = None
    try:
        passed = body()
    except CheckError as problem:
        error = str(problem)
        passed = False
        say(CHECK, f"ERROR {error}")
    seconds = time.monotonic() - start
    if arguments.must_fail is None:
        if error is not None:
            say(CHECK, f"CANNOT RUN after {seconds:.0f} s")
            sys.exit(2)
        say(CHECK, f"{'PASS' if passed else 'FAIL'} after {seconds:.0f} s")
        sys.exit(0 if passed else 1)
    if passed:
        say(CHECK, f"BAD INPUT PASSED after {seconds:.0f} s: the check did not fail on it")
        sys.exit(1)
    messages = simulation.failure_lines + ([error] if error else [])
    if not any(re.search(arguments.must_fail, message) for message in messages):
        say(CHECK, f"BAD INPUT FAILED FOR ANOTHER REASON after {seconds:.0f} s: nothing matches '{arguments.must_fail}'")
        sys.exit(1)
    say(CHECK, f"FAILED ON THE BAD INPUT, as it must, after {seconds:.0f} s")
    sys.exit(0)


if __name__ == "__main__":
    main()
