#!/usr/bin/env python3
# Workload power check

import argparse
import json
import math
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

CHECK = "workload-power"
SCRIPT = "flow/workload_power.tcl"
SCOPE = ["its_tb", "dut"]
# Instances of each macro master in the block
MACRO_COUNTS = {"fakeram_256x64": 8, "fakeram7_128x64": 2, "fakeram7_64x256": 1}
MIN_ANNOTATED_PCT = 95.0
CORNERS = {"tt": "typical (TT), the sign-off [power] corner", "ss": "SS, the flow's liberty"}
HEADLINE = "tt"

# Each workload: its bench run and the two figures that bound its window
WORKLOADS = {
    "workload": {"plusargs": ["+test=workload"], "window": ("window_start_ns", "window_end_ns"),
                 "what": "sustained all-hit traffic over the bench's measured window"},
    "bist": {"plusargs": ["+test=bist"], "window": ("bist_all_start_ns", "bist_all_end_ns"),
             "what": "March C- with all eleven macros accessed in every cycle, the longest such run of the march"},
}

parser = argparse.ArgumentParser()
parser.add_argument("--simulator", required=True, help="command with {files}, {top} and {seed}")
parser.add_argument("--layout", required=True, help="layout tool command with {script}")
parser.add_argument("--netlist", type=Path, required=True, help="the netlist written with the database")
parser.add_argument("--db", type=Path, required=True, help="the layout database of the same netlist")
parser.add_argument("--spef", type=Path, help="extracted parasitics; without it they are estimated from the placement")
parser.add_argument("--work", type=Path, default=ROOT / "build/simchecks/workload_power")
parser.add_argument("--workloads", default="workload bist", help="workloads to run, of: " + " ".join(WORKLOADS))
parser.add_argument("--period-ns", type=float, default=1.0, help="core clock period, the SDC's")
parser.add_argument("--config", type=Path, default=ROOT / "signoff/grade_8000.toml",
                    help="sign-off settings whose [power] table gives macro_mw and the IR workload")
parser.add_argument("--sim-source", type=Path, action="append", default=[],
                    help="bad input: a source added to the simulations")
parser.add_argument("--must-fail", help="pattern of the failure that the bad input must give")
parser.add_argument("--timeout", type=int, default=1800, help="seconds for each simulation and layout run")
arguments = parser.parse_args()


class PowerFailure(Exception):
    """A workload whose activity or annotation breaks the rules of the check."""


def fail(text):
    simulation.failure_lines.append(text)
    raise PowerFailure(text)


def mw(watts):
    return watts * 1e3


# Inputs

def read_power_table():
    """The [power] table of the sign-off settings, with each macro master's mW at one access a cycle."""
    config = simulation.shown(arguments.config)
    try:
        power = tomllib.loads(arguments.config.read_text())["power"]
        table = power["macro_mw"]
    except (OSError, tomllib.TOMLDecodeError, KeyError) as error:
        raise CheckError(f"no [power] macro_mw in {config}: {error}")
    missing = [master for master in MACRO_COUNTS if master not in table]
    if missing:
        raise CheckError(f"{config} gives no macro_mw for {', '.join(missing)}")
    return {master: float(table[master]) for master in MACRO_COUNTS}, power.get("workload", "")


def bench():
    design = json.loads((ROOT / "design.json").read_text())
    files = [ROOT / name for name in design["bench"]["files"]]
    missing = [str(path) for path in files if not path.is_file()]
    if missing:
        raise CheckError(f"bench files missing: {', '.join(missing)}")
    return design["bench"]["top"], [simulation.RTL_PACKAGE] + files


def connection(text, span, pin):
    """The net on a pin of an instance: a name, name[bit], or a constant."""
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
        master = cells.get(name)
        if master in MACRO_COUNTS:
            try:
                pins = {pin: connection(text, instances[name], pin) for pin in ("clk", "ce_in", "we_in")}
            except CheckError as error:
                raise CheckError(f"{netlist.name}: macro {name}: {error}")
            macros.append({"name": name, "master": master, **pins})
    found = {master: sum(1 for macro in macros if macro["master"] == master) for master in MACRO_COUNTS}
    if found != MACRO_COUNTS:
        raise CheckError(f"{netlist.name} has macros {found}, expected {MACRO_COUNTS}")

    # u_mbist.active and u_mbist.done, registers kept under their RTL names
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


def write_monitor(flops, netlist, path):
    """A module bound into the bench: the BIST march window, and the dump of the netlist's nets."""
    def level(register):
        pin, net = flops[register]
        reference = f"its_tb.dut.{net}" if re.fullmatch(r"\w+(\[\d+\])?", net) else f"its_tb.dut.\\{net} "
        return f"~{reference}" if pin == "QN" else reference

    path.write_text(f"""// Written by tests/workload_power.py for {netlist.name}: the BIST march window and the activity dump

module power_window;
  timeunit 1ns;
  timeprecision 1ps;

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
      $dumpvars(1, its_tb.dut);
      $display("POWER dump from %0.3f ns", $realtime);
      #(to_ns - from_ns);
      $display("POWER dump to %0.3f ns", $realtime);
      $finish;
    end
  end
endmodule

bind its_tb power_window u_power_window();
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
    """The window of a workload in ns, from the figures of its run."""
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


def place_window(name, spec, found, clock):
    """The window on core_clk's falling edges nearest the bench's figures, in ps.

    The bench prints its bounds in whole ns. At 1 ns they lie on falling edges
    and stay. At another period each moves to the nearest falling edge, at most
    half a cycle away, and the move is reported.
    """
    start, end = window_of(name, spec, found)
    period_ps = clock["period_ps"][0]
    falls = simulation.clock_falls(name, clock, round(start * 1e3) - period_ps, round(end * 1e3) + period_ps)
    bounds = []
    moves = []
    for figure, value in zip(spec["window"], (start, end)):
        edge, move = simulation.place_on_edge(name, figure, value, falls, period_ps)
        bounds.append(edge)
        moves.append(move)
        say(CHECK, f"{name}: {figure} {value:g} placed on the falling edge at {edge / 1e3:.3f} ns, "
                   f"{move:+d} ps away")
    return bounds, moves


def activity_run(name, spec, files, top, vcd):
    """Run the bench whole for its window, then again with the dump over the window."""
    # The window is known only after a whole run, so the dump needs a second run that stops at its end
    plusargs = spec["plusargs"] + [f"+period_ns={arguments.period_ns}"]
    status, output = simulation.simulate(CHECK, arguments.simulator, files, top, arguments.work / f"{name}_bench.log",
                                         plusargs, timeout=arguments.timeout)
    if not simulation.verdict(CHECK, status, output, "BENCH PASS", r"BENCH FAIL|\[\d+\] check failed"):
        raise CheckError(f"{name}: the bench failed on the netlist")

    # time the clock that the run simulated and place the window on its edges
    clock = simulation.read_clock(name, output)
    mismatch = simulation.period_failure(name, "over the bench run", clock["period_ps"], arguments.period_ns)
    if mismatch:
        fail(mismatch)
    period_ps = clock["period_ps"][0]
    say(CHECK, f"{name}: core_clk simulated at {period_ps} ps a cycle over {clock['rises']} cycles")
    found = figures(output)
    (start_ps, end_ps), moves = place_window(name, spec, found, clock)
    start, end = start_ps / 1e3, end_ps / 1e3
    cycles = (end_ps - start_ps) / period_ps
    say(CHECK, f"{name}: window {start:.3f} to {end:.3f} ns, {cycles:.1f} cycles")
    if (end_ps - start_ps) % period_ps:
        raise CheckError(f"{name}: the window is no whole number of {period_ps} ps cycles")

    # the dump starts a cycle early and ends a cycle late; the layout tool reads the window alone
    if vcd.exists():
        vcd.unlink()
    dump_from, dump_to = (start_ps - period_ps) / 1e3, (end_ps + period_ps) / 1e3
    status, output = simulation.simulate(CHECK, arguments.simulator, files, top, arguments.work / f"{name}_activity.log",
                                         plusargs + [f"+power_vcd={vcd.resolve()}", f"+power_from_ns={dump_from}",
                                                     f"+power_to_ns={dump_to}"], timeout=arguments.timeout)
    errors = [line for line in output.splitlines() if line.startswith("POWER ERROR") or "BENCH FAIL" in line]
    if errors:
        raise CheckError(f"{name}: activity run: {errors[0]}")
    if status != 0:
        raise CheckError(f"{name}: the activity run exited {status}")
    again = figures(output)
    for figure in spec["window"]:
        if figure in again and float(again[figure]) != float(found[figure]):
            raise CheckError(f"{name}: the activity run has {figure} {again[figure]}, the bench run {found[figure]}")
    if not vcd.is_file() or vcd.stat().st_size == 0:
        fail(f"{name}: the activity run wrote no dump {vcd}")
    activity_clock = simulation.read_clock(name, output)
    mismatch = simulation.period_failure(name, "over the activity run", activity_clock["period_ps"], arguments.period_ns)
    if mismatch:
        fail(mismatch)
    ended = any(line.startswith("POWER dump to") for line in output.splitlines())
    say(CHECK, f"{name}: activity of {vcd.stat().st_size / 1e6:.1f} MB in {vcd.name}")
    return start, end, (end_ps - start_ps) // period_ps, ended, period_ps, moves


# Activity

UNITS_PS = {"fs": 1e-3, "ps": 1.0, "ns": 1e3, "us": 1e6, "ms": 1e9, "s": 1e12}


def parse_net(net):
    match = re.fullmatch(r"(.+?)\[(\d+)\]", net)
    return (match.group(1), int(match.group(2))) if match else (net, None)


def read_activity(name, vcd, begin_ps, end_ps, macros, period_ps):
    """Count each macro's accesses in the window: rising edges of its clock with ce_in high, sampled before the edge."""
    signals = {}
    scope = []
    timescale = []
    header_done = False
    with vcd.open() as dump:
        # header: the nets of the netlist's own scope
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
                scope.append(words[2])
            elif words[0] == "$upscope":
                scope.pop()
            elif words[0] == "$var" and scope == SCOPE:
                width, code, var = int(words[2]), words[3], words[4]
                msb = lsb = 0
                if len(words) > 5 and words[5].startswith("["):
                    bounds = words[5].strip("[]").split(":")
                    msb, lsb = int(bounds[0]), int(bounds[-1])
                signals[var] = (code, width, msb, lsb)
            elif words[0] == "$enddefinitions":
                header_done = True
                break
        if not header_done:
            raise CheckError(f"{name}: {vcd.name} has no end of definitions")
        match = re.fullmatch(r"(\d+)\s*(fs|ps|ns|us|ms|s)", "".join(timescale))
        if not match:
            raise CheckError(f"{name}: cannot read the timescale '{' '.join(timescale)}' of {vcd.name}")
        step_ps = int(match.group(1)) * UNITS_PS[match.group(2)]
        if not signals:
            raise CheckError(f"{name}: {vcd.name} has no scope {'.'.join(SCOPE)}")

        # the signals to follow: a code, and a bit of it for nets of a bus
        def follow(net):
            if re.fullmatch(r"1'b[01]", net):
                return ("const", net[-1])
            base, bit = parse_net(net)
            if net in signals:
                code, width, msb, lsb = signals[net]
                if width == 1:
                    return (code, None)
            if base in signals and bit is not None:
                code, width, msb, lsb = signals[base]
                low, high = min(msb, lsb), max(msb, lsb)
                if low <= bit <= high:
                    return (code, (msb - bit) if msb >= lsb else (bit - msb), width)
            raise CheckError(f"{name}: net {net} is not in {vcd.name}")

        clock = follow("core_clk")
        for macro in macros:
            for pin in ("clk", "ce_in", "we_in"):
                macro[f"{pin}_signal"] = follow(macro[pin])
        codes = {signal[0] for macro in macros for signal in (macro["clk_signal"], macro["ce_in_signal"],
                                                             macro["we_in_signal"])} | {clock[0]}
        codes.discard("const")
        values = {code: "x" for code in codes}

        def level(signal, state):
            if signal[0] == "const":
                return signal[1]
            value = state[signal[0]]
            if signal[1] is None:
                return value[-1] if value else "x"
            position, width = signal[1], signal[2]
            value = value.rjust(width, value[0] if value[0] in "xz" else "0")
            return value[position]

        clock_codes = {}
        for macro in macros:
            clock_codes.setdefault(macro["clk_signal"][0], []).append(macro)
            macro.update(accesses=0, reads=0, writes=0, clock_edges=0, unknown=0)
        if "const" in clock_codes:
            raise CheckError(f"{name}: a macro clock is tied to a constant")
        core_edges = 0
        first_ps = last_ps = None
        time_ps = None
        pending = {}
        rise_ps = None
        intervals = set()

        def commit(at_ps):
            nonlocal core_edges, rise_ps
            rising = clock[0] in pending and level(clock, values) == "0" and level(clock, pending) == "1"
            if rising and at_ps is not None:
                if rise_ps is not None:
                    intervals.add(at_ps - rise_ps)
                rise_ps = at_ps
            if pending and at_ps is not None and begin_ps <= at_ps < end_ps:
                new_state = dict(values)
                new_state.update(pending)
                if level(clock, values) == "0" and level(clock, new_state) == "1":
                    core_edges += 1
                for code, loads in clock_codes.items():
                    if code in pending:
                        for macro in loads:
                            if level(macro["clk_signal"], values) == "0" and level(macro["clk_signal"], new_state) == "1":
                                macro["clock_edges"] += 1
                                enable = level(macro["ce_in_signal"], values)
                                write = level(macro["we_in_signal"], values)
                                if enable == "1" and write in "01":
                                    macro["accesses"] += 1
                                    macro["writes" if write == "1" else "reads"] += 1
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
            elif head and head in "01xzXZ":
                code = line[1:].strip()
                if code in values:
                    pending[code] = head.lower()
            elif head and head in "bB":
                parts = line.split()
                if len(parts) == 2 and parts[1] in values:
                    pending[parts[1]] = parts[0][1:].lower()
        commit(time_ps)

    if first_ps is None:
        fail(f"{name}: the activity {vcd.name} holds no time step")
    if first_ps > begin_ps:
        fail(f"activity of {name} starts at {first_ps / 1e3:.3f} ns, after the window's start at {begin_ps / 1e3:.3f} ns")
    if last_ps < end_ps:
        fail(f"activity of {name} ends at {last_ps / 1e3:.3f} ns, before the window's end at {end_ps / 1e3:.3f} ns")
    cycles = round((end_ps - begin_ps) / period_ps)
    if core_edges != cycles:
        raise CheckError(f"{name}: {core_edges} core_clk edges in the dumped window, expected {cycles}")
    if not intervals:
        raise CheckError(f"{name}: {vcd.name} holds fewer than two core_clk rising edges")
    mismatch = simulation.period_failure(name, "in the dump", intervals, arguments.period_ns)
    if mismatch:
        fail(mismatch)
    for macro in macros:
        if macro["unknown"]:
            fail(f"{name}: {macro['name']} has an unknown enable or write at {macro['unknown']} clock edges")
    return step_ps


# Layout tool

def run_layout(name, env, log):
    command = arguments.layout.format(script=SCRIPT)
    log.with_suffix(".cmd").write_text(" ".join(f"{key}={value}" for key, value in env.items()) + " " + command + "\n")
    say(CHECK, f"{name}: power in the layout tool (log {os.path.relpath(log.absolute(), ROOT)})")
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
    for line in output.splitlines():
        if line.startswith("workload_power:") and "scene" not in line and "done" not in line:
            say(CHECK, f"  {line.split(':', 1)[1].strip()}")
    if process.returncode != 0 or "workload_power: done" not in output:
        tail = "\n".join(output.splitlines()[-10:])
        raise CheckError(f"{name}: the layout tool failed (exit {process.returncode})\n{tail}")
    return output


def read_annotation(name, path):
    if not path.is_file():
        raise CheckError(f"{name}: no annotation report {path.name}")
    counts = {}
    for line in path.read_text().splitlines():
        match = re.fullmatch(r"\s*([A-Za-z][\w -]*?)\s+(\d+)\s*", line)
        if match:
            counts[match.group(1)] = int(match.group(2))
    if not ({"vcd", "unannotated"} & set(counts)) or sum(counts.values()) == 0:
        raise CheckError(f"{name}: cannot read the annotation report {path.name}")
    counts.setdefault("vcd", 0)
    return counts


def read_power(name, path):
    """Internal, switching and leakage power of the cells and of the macros' Liberty, in W."""
    try:
        groups = json.loads(path.read_text())
        parts = ("internal", "switching", "leakage", "total")
        values = {group: {part: float(groups[group][part]) for part in parts} for group in groups}
        total = values.pop("Total")
    except (OSError, ValueError, KeyError, TypeError) as error:
        raise CheckError(f"{name}: cannot read {path.name}: {error}")
    if "Macro" not in values:
        raise CheckError(f"{name}: {path.name} has no Macro group")
    for part in parts:
        if not math.isclose(sum(group[part] for group in values.values()), total[part], rel_tol=1e-3, abs_tol=1e-9):
            raise CheckError(f"{name}: the groups of {path.name} do not add up to its total {part} power")
    logic = {part: sum(group[part] for key, group in values.items() if key != "Macro") for part in parts}
    return {"logic": logic, "macro_liberty": values["Macro"], "groups": values}


# Report

def workload_table(result, corners):
    lines = [f"{result['name']}: {result['what']}",
             f"  window {result['start_ns']:.3f} to {result['end_ns']:.3f} ns, {result['cycles']} cycles of "
             f"{result['period_ns']} ns",
             f"  pins annotated from the activity: {result['annotated']} of {result['pins']} "
             f"({result['annotated_pct']:.2f} %)",
             f"  {'macro':34} {'master':16} {'reads':>7} {'writes':>7} {'rate':>6} {'mW':>7} {'mW at 1':>8}"]
    if any(result["moved_ps"]):
        figures_moved = " and ".join(f"{figure} by {move:+d} ps" for figure, move in
                                     zip(result["window_figures"], result["moved_ps"]))
        lines.insert(2, f"  bounds on core_clk's nearest falling edges: {figures_moved}")
    for macro in result["macros"]:
        lines.append(f"  {macro['name']:34} {macro['master']:16} {macro['reads']:7d} {macro['writes']:7d} "
                     f"{macro['rate']:6.3f} {macro['mw']:7.3f} {macro['mw_at_one']:8.3f}")
    lines.append(f"  {'power, mW':34} " + " ".join(f"{corner.upper():>10}" for corner in corners))
    rows = [("logic internal", lambda c: c["logic"]["internal"]),
            ("logic switching", lambda c: c["logic"]["switching"]),
            ("logic leakage", lambda c: c["logic"]["leakage"]),
            ("logic total", lambda c: c["logic"]["total"]),
            ("macros at the measured rate", lambda c: result["macro_mw"]),
            ("macros at one access a cycle", lambda c: result["macro_mw_at_one"]),
            ("total at the measured rate", lambda c: c["total_mw"]),
            ("total at one access a cycle", lambda c: c["total_mw_at_one"]),
            ("(left out: macros' Liberty power)", lambda c: c["macro_liberty"]["total"])]
    for label, value in rows:
        lines.append(f"  {label:34} " + " ".join(f"{value(result['corners'][corner]):10.3f}" for corner in corners))
    return lines


def body():
    work = arguments.work
    work.mkdir(parents=True, exist_ok=True)
    names = arguments.workloads.split()
    unknown = [name for name in names if name not in WORKLOADS]
    if unknown or not names:
        raise CheckError(f"unknown workloads {' '.join(unknown)}; choose from {' '.join(WORKLOADS)}")
    for path, what in ((arguments.netlist, "netlist"), (arguments.db, "database"), (ROOT / SCRIPT, "script")):
        if not path.is_file():
            raise CheckError(f"{what} {path} is missing")
    if arguments.spef and not arguments.spef.is_file():
        raise CheckError(f"parasitics {arguments.spef} are missing")
    for source in arguments.sim_source:
        if not source.is_file():
            raise CheckError(f"source {source} is missing")
        say(CHECK, f"bad input {source.name} added to the simulations")
    stage = arguments.db.stem
    if arguments.netlist.stem != stage:
        raise CheckError(f"the netlist {arguments.netlist.name} and the database {arguments.db.name} are of different stages")
    number = re.match(r"(\d+)_", stage)
    clock_tree = stage == "final" or (number is not None and int(number.group(1)) >= 8)
    parasitics = str(arguments.spef) if arguments.spef else "estimated from the placement"
    say(CHECK, f"netlist {arguments.netlist}, database {arguments.db}, parasitics {parasitics}")

    # The layout script takes the clocks of its power report from its own settings, not from --config
    grade = os.environ.get("GRADE_SETTINGS") or "none"
    say(CHECK, f"cell power at the constraints of {SCRIPT}, grade settings {grade}")

    macro_mw, configured = read_power_table()
    config = simulation.shown(arguments.config)
    say(CHECK, f"macro power and the IR workload from [power] of {config}; core_clk asked at "
               f"{arguments.period_ns:g} ns")
    macros, flops = read_netlist(arguments.netlist)
    say(CHECK, f"{len(macros)} macros; u_mbist.active on {flops['active'][1]} ({flops['active'][0]}), "
               f"u_mbist.done on {flops['done'][1]} ({flops['done'][0]})")
    monitor = write_monitor(flops, arguments.netlist, work / "power_window.sv")
    top, bench_files = bench()
    clock_monitor = simulation.write_clock_monitor(top, work / "core_clock_monitor.sv")
    files = (simulation.design_files(CHECK, arguments.netlist, work) + bench_files + [monitor, clock_monitor]
             + arguments.sim_source)

    results = []
    passed = True
    for name in names:
        spec = WORKLOADS[name]
        try:
            vcd = work / f"{name}.vcd"
            start, end, cycles, ended, period_ps, moves = activity_run(name, spec, files, top, vcd)
            begin_ps, end_ps = round(start * 1e3), round(end * 1e3)
            say(CHECK, f"{name}: counting macro accesses in {vcd.name}")
            workload_macros = [dict(macro) for macro in macros]
            step_ps = read_activity(name, vcd, begin_ps, end_ps, workload_macros, period_ps)
            if not ended:
                fail(f"activity of {name} ends before the window's end: the run stopped early")
            for macro in workload_macros:
                macro["rate"] = macro["accesses"] / cycles
                macro["mw_at_one"] = macro_mw[macro["master"]]
                macro["mw"] = macro["mw_at_one"] * macro["rate"]

            out = work / name
            for stale in work.glob(f"{name}_*.json"):
                stale.unlink()
            annotation_file = Path(f"{out}_annotation.rpt")
            if annotation_file.exists():
                annotation_file.unlink()
            env = {"POWER_DB": str(arguments.db), "POWER_SPEF": str(arguments.spef or ""),
                   "POWER_TREE": "1" if clock_tree else "0", "POWER_VCD": str(vcd.resolve()),
                   "POWER_SCOPE": "/".join(SCOPE), "POWER_BEGIN": str(round(begin_ps / step_ps)),
                   "POWER_END": str(round(end_ps / step_ps)), "POWER_OUT": str(out.resolve())}
            run_layout(name, env, work / f"{name}_layout.log")
            counts = read_annotation(name, annotation_file)
            pins = sum(counts.values())
            share = 100.0 * counts["vcd"] / pins
            result = {"name": name, "what": spec["what"], "start_ns": start, "end_ns": end, "cycles": cycles,
                      "period_ns": period_ps / 1e3, "window_figures": spec["window"], "moved_ps": moves,
                      "annotated": counts["vcd"], "pins": pins, "annotated_pct": share,
                      "annotation": counts, "macros": workload_macros,
                      "macro_mw": sum(macro["mw"] for macro in workload_macros),
                      "macro_mw_at_one": sum(macro["mw_at_one"] for macro in workload_macros), "corners": {}}
            for corner in CORNERS:
                power = read_power(name, Path(f"{out}_{corner}.json"))
                logic = {part: mw(value) for part, value in power["logic"].items()}
                result["corners"][corner] = {
                    "logic": logic, "macro_liberty": {part: mw(v) for part, v in power["macro_liberty"].items()},
                    "total_mw": logic["total"] + result["macro_mw"],
                    "total_mw_at_one": logic["total"] + result["macro_mw_at_one"]}
            for macro in workload_macros:
                for key in [key for key in macro if key.endswith("_signal")]:
                    del macro[key]
            results.append(result)
            for line in workload_table(result, list(CORNERS)):
                say(CHECK, line)
            if share < MIN_ANNOTATED_PCT:
                fail(f"{name}: {share:.2f} % of pins annotated from the activity, under {MIN_ANNOTATED_PCT:.0f} %")
        except PowerFailure as failure:
            say(CHECK, f"FAIL {failure}")
            passed = False

    # the heavier workload, at the sign-off corner
    lines = []
    if len(results) == 2:
        for corner in CORNERS:
            for key, label in (("total_mw", "at the measured macro rates"),
                               ("total_mw_at_one", "with every macro at one access a cycle")):
                first, second = sorted(results, key=lambda result: result["corners"][corner][key], reverse=True)
                heavier, lighter = first["corners"][corner][key], second["corners"][corner][key]
                lines.append(f"{corner.upper()} {label}: {first['name']} {heavier:.3f} mW, {second['name']} "
                             f"{lighter:.3f} mW; heavier is {first['name']} by {heavier - lighter:.3f} mW "
                             f"({100.0 * (heavier - lighter) / lighter:.1f} %)")
        for line in lines:
            say(CHECK, line)

    verdict = None
    report = work / "workload_power.rpt"
    text = ["# Power of the candidate IR workloads, written by tests/workload_power.py",
            f"# netlist {arguments.netlist}, database {arguments.db}, parasitics {parasitics}",
            f"# cells: report_power of {SCRIPT} with the activity of each window (read_vcd -nets), "
            f"at {'; '.join(f'{key.upper()} = {value}' for key, value in CORNERS.items())}, with the "
            f"constraints of its settings (grade settings {grade})",
            f"# macros: mW at one access a cycle from [power] macro_mw of {config}, times the rate "
            f"of clock edges with ce_in high in the window; the macros' own Liberty power is left out",
            f"# core_clk: {arguments.period_ns:g} ns asked for; each window's period is the one the simulation ran, "
            f"and its bounds are on falling edges",
            "# logic = every group of report_power but Macro; totals = logic + macros", ""]
    for result in results:
        text += workload_table(result, list(CORNERS)) + [""]
    text += lines
    if len(results) == 2:
        first, second = sorted(results, key=lambda result: result["corners"][HEADLINE]["total_mw"], reverse=True)
        difference = first["corners"][HEADLINE]["total_mw"] - second["corners"][HEADLINE]["total_mw"]
        share = 100.0 * difference / second["corners"][HEADLINE]["total_mw"]
        verdict = f"{CHECK}: heavier is {first['name']} by {difference:.3f} mW ({share:.1f} %)"
        text.append(verdict)

        # the sign-off IR check must judge the heavier workload
        expected = " ".join(WORKLOADS[first["name"]]["plusargs"]).lstrip("+")
        if configured != expected:
            simulation.failure_lines.append(f"[power] workload of {config} is '{configured}', "
                                            f"but the heavier workload is {first['name']} ({expected})")
            say(CHECK, f"FAIL {simulation.failure_lines[-1]}")
            passed = False
    text += [f"{CHECK}: FAIL {line}" for line in simulation.failure_lines]
    report.write_text("\n".join(text) + "\n")
    (work / "workload_power.json").write_text(json.dumps(
        {"netlist": str(arguments.netlist), "db": str(arguments.db), "parasitics": parasitics,
         "config": config, "period_ns": arguments.period_ns, "headline_corner": HEADLINE, "workloads": results},
        indent=1) + "\n")
    say(CHECK, f"report {os.path.relpath(report.absolute(), ROOT)}")
    return passed, verdict


def main():
    """Exit 0 when the check passes, 1 when it fails and 2 when it cannot run; the comparison comes last.

    With --must-fail, a pattern, the check runs on a bad input: it exits 0 only
    when the check failed with a failure line that matches the pattern.
    """
    start = time.monotonic()
    try:
        passed, verdict = body()
    except CheckError as error:
        say(CHECK, f"ERROR {error}")
        say(CHECK, f"CANNOT RUN after {time.monotonic() - start:.0f} s")
        sys.exit(2)
    seconds = time.monotonic() - start
    if arguments.must_fail is None:
        say(CHECK, f"{'PASS' if passed else 'FAIL'} after {seconds:.0f} s")
        if passed and verdict:
            print(verdict, flush=True)
        sys.exit(0 if passed else 1)
    if passed:
        say(CHECK, f"BAD INPUT PASSED after {seconds:.0f} s: the check did not fail on it")
        sys.exit(1)
    if not any(re.search(arguments.must_fail, line) for line in simulation.failure_lines):
        say(CHECK, f"BAD INPUT FAILED FOR ANOTHER REASON after {seconds:.0f} s: no failure matches '{arguments.must_fail}'")
        sys.exit(1)
    say(CHECK, f"FAILED ON THE BAD INPUT, as it must, after {seconds:.0f} s")
    sys.exit(0)


if __name__ == "__main__":
    main()
