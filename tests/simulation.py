# Simulation runs for the project's own checks

import json
import os
import re
import shlex
import signal
import subprocess
import sys
import time
from pathlib import Path

ROOT = Path(__file__).resolve().parent.parent
FLOW_HOME = Path(os.environ.get("FLOW_HOME", "/opt/orfs/flow"))
CELL_MODELS = FLOW_HOME / "platforms/asap7/verilog/stdcell"
KIT_SUFFIX = "_ASAP7_75t_R"
RTL_PACKAGE = ROOT / "rtl/its_pkg.sv"
SEQUENTIAL_MODELS = CELL_MODELS / "asap7sc7p5t_SEQ_RVT_TT_220101.v"
FLAVOURS = {"L": "LVT", "SL": "SLVT"}


class CheckError(Exception):
    """A check that could not run: missing input, tool error, time-out."""


failure_lines = []


def say(check, text):
    print(f"{check}: {text}", flush=True)


def rtl_sources():
    others = sorted(path for path in (ROOT / "rtl").glob("*.sv") if path != RTL_PACKAGE)
    return [RTL_PACKAGE] + others


def macro_models():
    return sorted((ROOT / "models").glob("*.sv"))


def kit_models():
    # dff.v and empty.v are two-state stand-ins that would replace the kit's flops
    models = sorted(CELL_MODELS.glob("asap7sc7p5t_*_RVT_*.v"))
    if len(models) != 5:
        raise CheckError(f"expected five RVT cell model files in {CELL_MODELS}, found {len(models)}")
    return models


def kit_ports():
    """Port declarations of every kit cell, by cell name."""
    cells = {}
    for path in kit_models():
        text = path.read_text()
        for match in re.finditer(r"^module\s+(\w+)\s*\(([^)]*)\);(.*?)^endmodule", text, re.M | re.S):
            name, order, body = match.groups()
            directions = {}
            for declaration in re.finditer(r"^\s*(input|output|inout)\s+([^;]+);", body, re.M):
                for port in declaration.group(2).split(","):
                    directions[port.strip()] = declaration.group(1)
            ports = [port.strip() for port in order.split(",") if port.strip()]
            cells[name] = [(port, directions[port]) for port in ports]
    return cells


def netlist_cells(netlist):
    """Count of instances of each cell in a flat netlist."""
    counts = {}
    pattern = re.compile(r"^\s*(\w+)\s+(\\\S+|\w+)\s*\(", re.M)
    for match in pattern.finditer(netlist.read_text()):
        cell = match.group(1)
        if cell != "module":
            counts[cell] = counts.get(cell, 0) + 1
    return counts


def write_vt_map(check, netlist, folder):
    """Write modules that stand for LVT and SLVT cells with their RVT twins.

    The kit gives behavioural models of RVT cells alone. Each threshold flavour
    has the same function, so a wrapper per cell is enough for zero-delay runs.
    """
    ports = kit_ports()
    counts = netlist_cells(netlist)
    macros = set(json.loads((ROOT / "design.json").read_text())["macros"])
    flavours = {name: 0 for name in FLAVOURS.values()}
    lines = [f"// Threshold flavours mapped to RVT cells, written by tests/simulation.py from {netlist.name}",
             "`timescale 1ns/10ps", ""]
    for cell in sorted(counts):
        if cell in macros or cell.endswith(KIT_SUFFIX):
            continue
        twin = re.sub(r"_ASAP7_75t_(L|SL)$", KIT_SUFFIX, cell)
        if twin == cell or twin not in ports:
            raise CheckError(f"{netlist.name}: no kit model for cell {cell} ({counts[cell]} instances)")
        flavours[FLAVOURS[cell.rsplit("_", 1)[1]]] += counts[cell]
        names = [port for port, _ in ports[twin]]
        lines.append(f"module {cell} ({', '.join(names)});")
        for port, direction in ports[twin]:
            lines.append(f"  {direction} {port};")
        connections = ", ".join(f".{port}({port})" for port in names)
        lines.append(f"  {twin} twin ({connections});")
        lines.append("endmodule")
        lines.append("")
    unknown = [cell for cell in counts if cell.endswith(KIT_SUFFIX) and cell not in ports]
    if unknown:
        raise CheckError(f"{netlist.name}: no kit model for {', '.join(sorted(unknown))}")
    total = sum(counts.values())
    mapped = " and ".join(f"{count} {flavour}" for flavour, count in flavours.items())
    say(check, f"{netlist.name}: {total} instances, of which {mapped} run on the RVT models")
    path = folder / "vt_map.v"
    path.write_text("\n".join(lines))
    return path


def design_files(check, netlist, folder):
    """Sources of the design: the RTL, or a netlist with cell and macro models."""
    if netlist is None:
        return rtl_sources() + macro_models() + [SEQUENTIAL_MODELS]
    if not netlist.is_file():
        raise CheckError(f"netlist {netlist} is missing")
    return kit_models() + [write_vt_map(check, netlist, folder)] + macro_models() + [netlist]


def simulate(check, template, files, top, log, plusargs=(), seed=1, timeout=600):
    """Run the simulator command template on a file list and return its output.

    The template comes from the Makefile, with {files}, {top} and {seed} in it.
    A non-zero exit is returned to the caller, which knows what the bench prints.
    """
    shown = os.path.relpath(log.absolute(), ROOT)
    log = log.resolve()
    log.parent.mkdir(parents=True, exist_ok=True)
    file_list = log.with_suffix(".f")
    file_list.write_text("".join(f"{Path(path).resolve()}\n" for path in files))
    command = template.format(files=file_list, top=top, seed=seed)
    command += "".join(" " + shlex.quote(arg) for arg in plusargs)
    log.with_suffix(".cmd").write_text(command + "\n")
    say(check, f"simulating {top} {' '.join(plusargs)} (log {shown})")
    start = time.monotonic()

    # run in a session of its own, so that a time-out ends the simulator and its children
    process = subprocess.Popen(command, shell=True, cwd=ROOT, stdout=subprocess.PIPE,
                               stderr=subprocess.STDOUT, text=True, start_new_session=True)
    try:
        output, _ = process.communicate(timeout=timeout)
    except subprocess.TimeoutExpired:
        os.killpg(process.pid, signal.SIGKILL)
        output, _ = process.communicate()
        log.write_text(output)
        raise CheckError(f"simulation of {top} timed out after {timeout} s")
    log.write_text(output)
    seconds = time.monotonic() - start
    say(check, f"simulator exit {process.returncode} after {seconds:.0f} s")
    return process.returncode, output


def verdict(check, status, output, pass_line, fail_pattern):
    """Return True on the bench's pass line, False on its fail lines, and raise otherwise."""
    lines = output.splitlines()
    failures = [line for line in lines if re.match(fail_pattern, line)]
    failure_lines.extend(failures)
    for line in failures[:12]:
        say(check, f"  {line}")
    if failures:
        return False
    if not any(line.startswith(pass_line) for line in lines):
        tail = "\n".join(lines[-15:])
        raise CheckError(f"the bench printed neither its pass line nor a failure\n{tail}")
    if status != 0:
        raise CheckError(f"the bench passed but the simulator exited {status}")
    return True


# Core clock of the at-speed runs

# The bench steps whole picoseconds, so a period asked for in finer steps runs at another
PERIOD_TOLERANCE_PS = 0.5


def shown(path):
    """A path as the reports give it: from the project root when it lies inside it."""
    path = Path(path).absolute()
    return str(path.relative_to(ROOT)) if path.is_relative_to(ROOT) else str(path)


def write_clock_monitor(top, path):
    """A module bound into a bench that times core_clk at the design's port over the whole run."""
    clock = f"{top}.dut.core_clk"
    path.write_text(f"""// Written by tests/simulation.py: core_clk at the port of {top}.dut, timed over the run

module core_clock_monitor;
  timeunit 1ps;
  timeprecision 1ps;

  logic was = 1'bx;
  longint rises = 0;
  longint first_rise = 0;
  longint last_rise = 0;
  longint period_min = 0;
  longint period_max = 0;
  longint high_min = 0;
  longint high_max = 0;

  always @({clock}) begin
    if (was === 1'b0 && {clock} === 1'b1) begin
      if (rises == 0) first_rise = $time;
      if (rises == 1 || (rises > 1 && $time - last_rise < period_min)) period_min = $time - last_rise;
      if (rises > 0 && $time - last_rise > period_max) period_max = $time - last_rise;
      rises++;
      last_rise = $time;
    end else if (was === 1'b1 && {clock} === 1'b0 && rises > 0) begin
      if (high_min == 0 || $time - last_rise < high_min) high_min = $time - last_rise;
      if ($time - last_rise > high_max) high_max = $time - last_rise;
    end
    was = {clock};
  end

  final
    $display("CLOCK core_clk rises %0d first_rise_ps %0d period_ps %0d %0d high_ps %0d %0d",
             rises, first_rise, period_min, period_max, high_min, high_max);
endmodule

bind {top} core_clock_monitor u_core_clock_monitor();
""")
    return path


def read_clock(name, output):
    """core_clk as the clock monitor timed it over a run, in ps."""
    lines = [line.strip() for line in output.splitlines() if line.startswith("CLOCK core_clk ")]
    if len(lines) != 1:
        raise CheckError(f"{name}: the run printed {len(lines)} core_clk timings, not one")
    match = re.fullmatch(r"CLOCK core_clk rises (\d+) first_rise_ps (\d+) period_ps (\d+) (\d+) "
                         r"high_ps (\d+) (\d+)", lines[0])
    if not match:
        raise CheckError(f"{name}: cannot read '{lines[0]}'")
    rises, first, period_min, period_max, high_min, high_max = map(int, match.groups())
    if rises < 2 or high_min == 0:
        raise CheckError(f"{name}: core_clk rose {rises} times in the run, too few to time it")
    return {"rises": rises, "first_rise_ps": first, "period_ps": (period_min, period_max),
            "high_ps": (high_min, high_max)}


def period_failure(name, where, intervals_ps, requested_ns):
    """The failure of a run whose core_clk cycles, in ps, differ from the requested period, or None."""
    low, high = min(intervals_ps), max(intervals_ps)
    requested_ps = requested_ns * 1e3
    if max(abs(low - requested_ps), abs(high - requested_ps)) <= PERIOD_TOLERANCE_PS:
        return None
    cycle = f"{low:g} ps" if low == high else f"{low:g} to {high:g} ps"
    return (f"{name}: core_clk simulated at {cycle} a cycle {where}, not the {round(requested_ps, 3):g} ps "
            f"asked for (--period-ns {requested_ns:g})")


def clock_falls(name, clock, low_ps, high_ps):
    """Falling edges of a regular core_clk between two times, from its timing over the run."""
    period_min, period_max = clock["period_ps"]
    high_min, high_max = clock["high_ps"]
    if period_min != period_max or high_min != high_max:
        raise CheckError(f"{name}: core_clk cycles of {period_min} to {period_max} ps, high for {high_min} to "
                         f"{high_max} ps, so its edges cannot be placed")
    first_fall = clock["first_rise_ps"] + high_min
    start = max(0, (low_ps - first_fall) // period_min)
    stop = (high_ps - first_fall) // period_min + 1
    return [first_fall + index * period_min for index in range(start, stop + 1)]


def place_on_edge(name, label, figure_ns, edges_ps, period_ps):
    """Move a window bound that the bench printed to the nearest clock edge, at most half a cycle away.

    Returns the edge and the move, both in ps. A bound midway between two edges
    or with no edge within half a cycle cannot be placed.
    """
    figure_ps = round(figure_ns * 1e3)
    ranked = sorted(edges_ps, key=lambda edge: abs(edge - figure_ps))
    if not ranked or 2 * abs(ranked[0] - figure_ps) > period_ps:
        raise CheckError(f"{name}: no core_clk edge within half a cycle of {label} {figure_ns:g} ns")
    if len(ranked) > 1 and abs(ranked[0] - figure_ps) == abs(ranked[1] - figure_ps):
        raise CheckError(f"{name}: {label} {figure_ns:g} ns lies midway between core_clk edges at "
                         f"{ranked[0] / 1e3:.3f} and {ranked[1] / 1e3:.3f} ns")
    return ranked[0], ranked[0] - figure_ps


# Netlist edits for the bad inputs of the checks. Each line of an edit file is
#   tie INSTANCE PIN 0|1            drive a pin from a constant
#   connect INSTANCE PIN INSTANCE PIN   drive a pin from the net on another pin
#   bypass INSTANCE IN OUT          move every load of the OUT net to the IN net
# An instance is named as in the netlist without its escape, * matches any text
# and exactly one instance must match. @C:P names the flop at position P of
# scan chain C in the chain description.

def _instances(text):
    """Map of instance name to (start, end) of its connection list."""
    found = {}
    pattern = re.compile(r"^\s*(\w+)\s+(\\\S+|\w+)\s*\(", re.M)
    for match in pattern.finditer(text):
        if match.group(1) in ("module", "input", "output", "wire"):
            continue
        end = text.index(";", match.end())
        found[match.group(2).lstrip("\\")] = (match.end(), end)
    return found


def _pin_span(text, span, pin):
    """Position of the connection text of a pin inside an instance."""
    match = re.compile(r"\.%s\s*\(" % re.escape(pin)).search(text, span[0], span[1])
    if not match:
        raise CheckError(f"pin {pin} not found")
    start = match.end()
    position = start
    depth = 1
    while depth:
        character = text[position]
        if character == "\\":
            while not text[position].isspace():
                position += 1
            continue
        depth += {"(": 1, ")": -1}.get(character, 0)
        position += 1
    return start, position - 1


def _net(text):
    """A connection's net, with the space that ends an escaped name."""
    net = text.strip()
    return net + " " if net.startswith("\\") else net


def _find(instances, name, chains):
    if name.startswith("@"):
        chain, position = name[1:].split(":")
        key = (int(chain), int(position))
        if chains is None or key not in chains:
            raise CheckError(f"no scan flop at chain {chain} position {position}")
        name = chains[key]
    pattern = re.compile("^" + re.escape(name).replace("\\*", ".*") + "$")
    matches = [instance for instance in instances if pattern.match(instance)]
    if len(matches) != 1:
        raise CheckError(f"{len(matches)} instances match {name}")
    return matches[0]


def edit_netlist(check, source, edits, target, chains=None):
    """Write a copy of a netlist with the edits of an edit file applied."""
    if not source.is_file():
        raise CheckError(f"netlist {source} is missing")
    if not edits.is_file():
        raise CheckError(f"edit file {edits} is missing")
    text = source.read_text()
    for line in edits.read_text().splitlines():
        words = line.split("#", 1)[0].split()
        if not words:
            continue
        instances = _instances(text)
        try:
            if words[0] == "tie" and len(words) == 4 and words[3] in ("0", "1"):
                instance = _find(instances, words[1], chains)
                start, end = _pin_span(text, instances[instance], words[2])
                text = text[:start] + f"1'b{words[3]}" + text[end:]
            elif words[0] == "connect" and len(words) == 5:
                instance = _find(instances, words[1], chains)
                driver = _find(instances, words[3], chains)
                start, end = _pin_span(text, instances[driver], words[4])
                net = _net(text[start:end])
                start, end = _pin_span(text, instances[instance], words[2])
                text = text[:start] + net + text[end:]
            elif words[0] == "bypass" and len(words) == 4:
                instance = _find(instances, words[1], chains)
                start, end = _pin_span(text, instances[instance], words[2])
                net_in = _net(text[start:end])
                start, end = _pin_span(text, instances[instance], words[3])
                net_out = _net(text[start:end]).strip()
                own = instances[instance]
                loads = re.compile(r"(\.\w+\s*\(\s*)%s(\s*\))" % re.escape(net_out))
                text = (loads.sub(lambda match: match.group(1) + net_in + match.group(2), text[:own[0]])
                        + text[own[0]:own[1]]
                        + loads.sub(lambda match: match.group(1) + net_in + match.group(2), text[own[1]:]))
            else:
                raise CheckError("unknown edit")
        except CheckError as error:
            raise CheckError(f"{edits.name}: '{line.strip()}': {error}")
        say(check, f"bad input {edits.name}: {line.strip()}")
    target.parent.mkdir(parents=True, exist_ok=True)
    target.write_text(text)
    return target


def main(check, body, must_fail=None):
    """Run a check and exit 0 when it passes, 1 when it fails and 2 when it cannot run.

    With must_fail, a pattern, the check runs on a bad input: it exits 0 only
    when the check failed with a failure line that matches the pattern.
    """
    start = time.monotonic()
    try:
        passed = body()
    except CheckError as error:
        say(check, f"ERROR {error}")
        say(check, f"CANNOT RUN after {time.monotonic() - start:.0f} s")
        sys.exit(2)
    seconds = time.monotonic() - start
    if must_fail is None:
        say(check, f"{'PASS' if passed else 'FAIL'} after {seconds:.0f} s")
        sys.exit(0 if passed else 1)
    if passed:
        say(check, f"BAD INPUT PASSED after {seconds:.0f} s: the check did not fail on it")
        sys.exit(1)
    if not any(re.search(must_fail, line) for line in failure_lines):
        say(check, f"BAD INPUT FAILED FOR ANOTHER REASON after {seconds:.0f} s: no failure matches '{must_fail}'")
        sys.exit(1)
    say(check, f"FAILED ON THE BAD INPUT, as it must, after {seconds:.0f} s")
    sys.exit(0)
