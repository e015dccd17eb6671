#!/usr/bin/env python3
# Port timing of the block's timing models, compared between modes

import argparse
import itertools
import re
import sys
from pathlib import Path

parser = argparse.ArgumentParser()
parser.add_argument("models", nargs="+", help="MODE=LIBERTY, one for each mode at one corner")
parser.add_argument("--same", action="append", default=[],
                    help="modes that share one model, comma-separated; every other pair must differ")
parser.add_argument("--tolerance", type=float, default=0.05, help="ps within which two values count as equal")
parser.add_argument("--report", type=Path, help="file for the comparison")
arguments = parser.parse_args()


def say(text):
    print(f"model_modes: {text}", flush=True)


def fail(text):
    say(f"ERROR {text}")
    sys.exit(2)


class Group:
    def __init__(self, name, items):
        self.name = name
        self.items = items
        self.attributes = {}
        self.children = []


def parse(path):
    """The Liberty file as a tree of groups."""
    if not path.is_file():
        fail(f"{path} is missing")
    text = re.sub(r"/\*.*?\*/", " ", path.read_text(), flags=re.S).replace("\\\n", " ")
    words = re.findall(r'"[^"]*"|[{}();:]|[^\s{}();:"]+', text)
    root = Group("root", [])
    stack = [root]
    position = 0
    while position < len(words):
        word = words[position]
        if word == "}":
            stack.pop()
            if not stack:
                fail(f"{path.name}: a brace closes nothing")
            position += 1
        elif word == ";":
            position += 1
        elif position + 1 < len(words) and words[position + 1] == "(":
            end = words.index(")", position)
            items = [item.strip('"') for item in words[position + 2:end]]
            if end + 1 < len(words) and words[end + 1] == "{":
                group = Group(word, items)
                stack[-1].children.append(group)
                stack.append(group)
                position = end + 2
            else:
                stack[-1].attributes[word] = items
                position = end + 1
        elif position + 2 < len(words) and words[position + 1] == ":":
            stack[-1].attributes[word] = words[position + 2].strip('"')
            position += 3
        else:
            fail(f"{path.name}: cannot read near '{' '.join(words[position:position + 6])}'")
    if len(stack) != 1:
        fail(f"{path.name}: {len(stack) - 1} groups not closed")
    return root


def numbers(items):
    return [float(value) for item in items for value in item.replace(",", " ").split()]


def port_timing(path):
    """Every number of the cell's ports, by port, arc and table."""
    cells = [group for library in parse(path).children for group in library.children if group.name == "cell"]
    if len(cells) != 1:
        fail(f"{path.name}: {len(cells)} cells, expected one")
    pins = [group for group in cells[0].children if group.name == "pin"]
    pins += [pin for bus in cells[0].children if bus.name == "bus" for pin in bus.children if pin.name == "pin"]
    found = {}
    for pin in pins:
        name = pin.items[0]
        for key in ("capacitance", "rise_capacitance", "fall_capacitance", "max_transition", "max_capacitance"):
            if key in pin.attributes:
                found[(name, key)] = [float(pin.attributes[key])]
        for arc in pin.children:
            if arc.name != "timing":
                continue
            kind = (name, arc.attributes.get("related_pin", "-"), arc.attributes.get("timing_type", "combinational"),
                    arc.attributes.get("timing_sense", "-"), "early" if "sdf_cond" in arc.attributes else "late")
            for table in arc.children:
                if "values" not in table.attributes:
                    fail(f"{path.name}: {'/'.join(kind)} {table.name} has no values")
                found[kind + (table.name,)] = numbers(table.attributes["values"])
    if not found:
        fail(f"{path.name}: no port timing")
    return found


CLOCK_CHECKS = ("minimum_period", "min_pulse_width")


def clock_checks(model):
    found = {}
    for key, values in model.items():
        if len(key) > 2 and key[2] in CLOCK_CHECKS:
            name = f"{key[0]} {'period' if key[2] == 'minimum_period' else 'pulse'}"
            found[name] = max(found.get(name, 0.0), max(values))
    return ", ".join(f"{name} {value:.1f}" for name, value in sorted(found.items())) or "none"


def compare(first, second):
    """Keys found in one model only, and the largest difference of each port.

    The clocks' minimum period and pulse width are left out: they come from
    the registers and macros inside, which the case analysis of each mode
    changes, and each model states its own.
    """
    only = sorted(key for key in set(first) ^ set(second) if key[2:3] not in [(check,) for check in CLOCK_CHECKS])
    largest = {}
    for key in set(first) & set(second):
        if key[2:3] in [(check,) for check in CLOCK_CHECKS]:
            continue
        if len(first[key]) != len(second[key]):
            only.append(key)
            continue
        difference = max(abs(a - b) for a, b in zip(first[key], second[key]))
        if difference > largest.get(key[0], (0.0, None))[0]:
            largest[key[0]] = (difference, key)
    return only, largest


models = {}
lines = []
for item in arguments.models:
    mode, _, path = item.partition("=")
    models[mode] = port_timing(Path(path))
    summary = (f"{mode}: {Path(path).name}, {len({key[0] for key in models[mode]})} ports, "
               f"{len(models[mode])} tables; clock checks in ps: {clock_checks(models[mode])}")
    lines.append(summary)
    say(summary)

shared = [set(group.split(",")) for group in arguments.same]
unknown = set().union(*shared) - set(models) if shared else set()
if unknown:
    fail(f"--same names modes without a model: {', '.join(sorted(unknown))}")

problems = []
for a, b in itertools.combinations(models, 2):
    only, largest = compare(models[a], models[b])
    differing = {port: value for port, value in largest.items() if value[0] > arguments.tolerance}
    worst = max((value[0] for value in largest.values()), default=0.0)
    ports = sorted(differing, key=lambda port: -differing[port][0])
    same = not only and not differing
    summary = (f"{a} and {b}: {'same' if same else 'differ'}, {len(only)} tables in one only, "
               f"{len(differing)} ports over {arguments.tolerance} ps, largest {worst:.2f} ps")
    if ports:
        summary += " (" + ", ".join(f"{port} {differing[port][0]:.1f}" for port in ports[:6]) + ")"
    if only:
        summary += " (only in one: " + ", ".join("/".join(key) for key in only[:3]) + ")"
    lines.append(summary)
    say(summary)
    together = any({a, b} <= group for group in shared)
    if together and not same:
        problems.append(f"{a} and {b} are to share a model but differ")
    if not together and same:
        problems.append(f"{a} and {b} have the same port timing but separate models")

if arguments.report:
    arguments.report.write_text("\n".join(lines) + "\n")
for problem in problems:
    say(f"FAIL {problem}")
if problems:
    sys.exit(1)
say(f"PASS {len(models)} modes, shared: {'; '.join(arguments.same) or 'none'}")
