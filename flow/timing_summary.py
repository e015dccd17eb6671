#!/usr/bin/env python3
"""Timing summary of a sign-off run."""

import argparse
import json
import math
import os
import re
import sys

MODES = ("func", "shift", "capture", "bist")
CORNERS = ("SS", "FF")
AT_SPEED = ("func", "capture", "bist")
WORST_PATHS = 5
# The reports give four decimals of a ns, the facts six
REPORT_TOLERANCE_NS = 0.00006
FACT_TOLERANCE_NS = 0.0000005


# The one warning that may stand ahead of the paths: clocks whose periods have
# no common multiple in reach, such as a 908 ps core clock and a 20 ns TCK,
# between which every path is bounded by set_max_delay or cut
COMMON_PERIOD_WARNING = re.compile(r"\[WARNING STA-1010\] No common period was found between clocks \S+ and \S+\.")
TIMER_WARNINGS = set()


class SummaryError(Exception):
    pass


def say(text):
    print(f"timing_summary: {text}", flush=True)


def read_text(path):
    try:
        with open(path) as text:
            return text.read()
    except OSError as error:
        raise SummaryError(f"cannot read {path}: {error.strerror}")


def read_facts(folder):
    """Endpoint slacks and the timer's worst slacks from sta.tsv, in ns."""
    log = read_text(os.path.join(folder, "sta.log"))
    if "SCRIPT FINISHED" not in log.splitlines():
        raise SummaryError(f"{folder}/sta.log does not say the timing run finished")
    path = os.path.join(folder, "sta.tsv")
    slacks = {"max": [], "min": []}
    worst = {}
    ended = False
    for number, line in enumerate(read_text(path).splitlines(), 1):
        fields = line.split("\t")
        if ended:
            raise SummaryError(f"{path}:{number}: a line after the end line")
        if fields[0] == "slack":
            if len(fields) != 7 or fields[1] not in slacks:
                raise SummaryError(f"{path}:{number}: cannot read the slack line '{line[:120]}'")
            try:
                value = float(fields[4])
            except ValueError:
                raise SummaryError(f"{path}:{number}: slack '{fields[4]}' is not a number")
            slacks[fields[1]].append((value, fields[2], fields[5], fields[6]))
        elif fields[0] == "worst":
            if len(fields) != 3 or fields[1] not in slacks:
                raise SummaryError(f"{path}:{number}: cannot read the worst slack line '{line[:120]}'")
            try:
                worst[fields[1]] = float(fields[2])
            except ValueError:
                raise SummaryError(f"{path}:{number}: worst slack '{fields[2]}' is not a number")
        elif fields[0] == "end":
            ended = True
    if not ended:
        raise SummaryError(f"{path} has no end line, so it was cut short")
    for side in slacks:
        if not slacks[side]:
            raise SummaryError(f"{path} has no {side} slack lines")
        if side not in worst:
            raise SummaryError(f"{path} has no worst {side} slack")
        lowest = min(value for value, *_ in slacks[side])
        if abs(lowest - worst[side]) > FACT_TOLERANCE_NS:
            raise SummaryError(f"{path}: the worst {side} endpoint slack {lowest} is not the timer's worst {worst[side]}")
    return slacks, worst


def read_paths(path, path_type):
    """The paths of a full report_checks report, each with its slack, arrival and required times in ns."""
    text = read_text(path)
    blocks = re.split(r"^(?=Startpoint: )", text, flags=re.M)
    for line in blocks[0].splitlines():
        if COMMON_PERIOD_WARNING.fullmatch(line.strip()):
            TIMER_WARNINGS.add(line.strip())
        elif line.strip():
            raise SummaryError(f"{path}: text before the first path: '{line.strip()[:80]}'")
    paths = []
    for number, block in enumerate(blocks[1:], 1):
        where = f"{path}, path {number}"
        fields = {}
        for key in ("Startpoint", "Endpoint"):
            found = re.search(rf"^{key}: (\S+)", block, re.M)
            if not found:
                raise SummaryError(f"{where} has no {key} line")
            fields[key] = found.group(1)
        for key in ("Path Group", "Path Type"):
            found = re.search(rf"^{key}: (.+)$", block, re.M)
            if not found:
                raise SummaryError(f"{where} has no {key} line")
            fields[key] = found.group(1).strip()
        if fields["Path Type"] != path_type:
            raise SummaryError(f"{where} is of type {fields['Path Type']}, not {path_type}")
        times = {}
        for key in ("data arrival time", "data required time"):
            found = re.findall(rf"^\s+(-?\d+\.\d+)\s+{key}$", block, re.M)
            if not found:
                raise SummaryError(f"{where} has no {key}")
            times[key] = float(found[0])
        slack = re.findall(r"^\s+(-?\d+\.\d+)\s+slack \((MET|VIOLATED)\)$", block, re.M)
        if len(slack) != 1:
            raise SummaryError(f"{where} has {len(slack)} slack lines, not one")
        value = float(slack[0][0])
        if (value < 0) != (slack[0][1] == "VIOLATED"):
            raise SummaryError(f"{where}: slack {value} is marked {slack[0][1]}")
        if path_type == "max":
            difference = times["data required time"] - times["data arrival time"]
        else:
            difference = times["data arrival time"] - times["data required time"]
        if abs(difference - value) > 2 * REPORT_TOLERANCE_NS:
            raise SummaryError(f"{where}: slack {value} does not follow from its arrival and required times")
        end_pin = re.findall(r"^[\s\d.-]+ [\^v] (\S+) \(\S+\)\n\s+(-?\d+\.\d+)\s+data arrival time$", block, re.M)
        paths.append({
            "slack": value,
            "start": fields["Startpoint"],
            "end": end_pin[-1][0] if end_pin else fields["Endpoint"],
            "group": fields["Path Group"],
            "arrival": times["data arrival time"],
            "required": times["data required time"],
        })
    if not paths:
        raise SummaryError(f"{path} has no paths")
    return sorted(paths, key=lambda entry: entry["slack"])


def worst_paths(path, path_type, slacks):
    """The worst paths of a report, checked against the worst endpoint slacks of the facts."""
    paths = read_paths(path, path_type)[:WORST_PATHS]
    expected = sorted(value for value, *_ in slacks)[:len(paths)]
    for entry, value in zip(paths, expected):
        if abs(entry["slack"] - value) > REPORT_TOLERANCE_NS:
            raise SummaryError(f"{path}: its paths reach slack {entry['slack']:.4f} where sta.tsv has endpoints at "
                               f"{', '.join(f'{slack:.4f}' for slack in expected)}, so the report is incomplete")
    if len(paths) < WORST_PATHS and len(slacks) > len(paths):
        raise SummaryError(f"{path} has {len(paths)} paths for {len(slacks)} endpoints")
    return paths


def summarize(run, only_corners):
    report_path = os.path.join(run, "report.json")
    try:
        report = json.loads(read_text(report_path))
    except json.JSONDecodeError as error:
        raise SummaryError(f"{report_path} is not JSON: {error}")
    for key in ("verdict", "figures", "checks"):
        if key not in report:
            raise SummaryError(f"{report_path} has no {key}")
    slack_check = report["checks"].get("slack")
    if not isinstance(slack_check, dict) or "items" not in slack_check or "status" not in slack_check:
        raise SummaryError(f"{report_path} has no slack check with items")
    items = {item["name"]: item["status"] for item in slack_check["items"]}

    rows = []
    paths = {}
    for mode in MODES:
        for corner in only_corners:
            folder = os.path.join(run, "timing", mode, corner)
            if not os.path.isdir(folder):
                raise SummaryError(f"no timing folder {folder}")
            slacks, worst = read_facts(folder)
            row = {"mode": mode, "corner": corner}
            for side, word in (("max", "setup"), ("min", "hold")):
                figure = f"{word}_slack_{mode}_{corner}_ns"
                if figure not in report["figures"]:
                    raise SummaryError(f"{report_path} has no figure {figure}")
                if abs(report["figures"][figure] - worst[side]) > FACT_TOLERANCE_NS:
                    raise SummaryError(f"{figure} is {report['figures'][figure]} in report.json and "
                                       f"{worst[side]} in {folder}/sta.tsv")
                values = [value for value, *_ in slacks[side]]
                row[word] = {
                    "worst": worst[side],
                    "tns": math.fsum(value for value in values if value < 0),
                    "violating": sum(1 for value in values if value < 0),
                    "endpoints": len(values),
                }
            statuses = {name: status for name, status in items.items() if name.endswith(f"/{mode}/{corner}")}
            if not statuses:
                raise SummaryError(f"{report_path} has no slack items for {mode} at {corner}")
            failed = sorted(name.split("/")[0] for name, status in statuses.items() if status != "pass")
            row["signoff"] = "pass" if not failed else "not passed: " + ", ".join(failed)
            rows.append(row)
            say(f"{mode} {corner}: setup {worst['max'] * 1000:+.1f} ps, hold {worst['min'] * 1000:+.1f} ps, "
                f"{row['setup']['endpoints']} endpoints")
            if corner == "SS" and mode in AT_SPEED:
                paths[("setup", mode)] = worst_paths(os.path.join(folder, "setup.rpt"), "max", slacks["max"])
            if corner == "FF":
                paths[("hold", mode)] = worst_paths(os.path.join(folder, "hold.rpt"), "min", slacks["min"])
    return report, slack_check, rows, paths


def ps(value):
    return f"{value * 1000:+.1f}"


def write(run, report, slack_check, rows, paths):
    lines = [
        "Timing summary",
        "",
        f"Run:      {os.path.abspath(run)}",
        f"Verdict:  SIGNOFF {report['verdict']}, slack check {slack_check['status']}",
        "Source:   each mode's sta.tsv, setup.rpt and hold.rpt, and report.json's slack figures and items",
        "",
        "Setup counts every max-delay check and hold every min-delay check, recovery and removal included,",
        "as the timer's worst slack does. Times are in ps, TNS over all endpoints.",
        "",
        f"{'Mode':<8} {'Corner':<6} {'Setup':>8} {'TNS':>8} {'Failing':>8}   {'Hold':>8} {'TNS':>8} {'Failing':>8}"
        f"   {'Endpoints':>9}   Sign-off items",
    ]
    for row in rows:
        setup, hold = row["setup"], row["hold"]
        lines.append(f"{row['mode']:<8} {row['corner']:<6} {ps(setup['worst']):>8} {setup['tns'] * 1000:>8.1f} "
                     f"{setup['violating']:>8}   {ps(hold['worst']):>8} {hold['tns'] * 1000:>8.1f} {hold['violating']:>8}"
                     f"   {setup['endpoints']:>9}   {row['signoff']}")

    shown = []
    order = [("setup", mode) for mode in AT_SPEED] + [("hold", mode) for mode in MODES]
    for side, mode in order:
        entries = paths[(side, mode)]
        corner = "SS" if side == "setup" else "FF"
        lines += ["", f"Worst {side} paths, {mode} at {corner}"]
        same = [other for other, other_entries in shown if other[0] == side and other_entries == entries]
        if same:
            lines.append(f"  the same {len(entries)} paths as {same[0][1]}")
            continue
        shown.append(((side, mode), entries))
        lines.append(f"  {'Slack':>7}  {'Arrival':>8}  {'Group':<12}  Startpoint -> endpoint")
        for entry in entries:
            lines.append(f"  {ps(entry['slack']):>7}  {entry['arrival'] * 1000:>8.1f}  {entry['group']:<12}  "
                         f"{entry['start']} -> {entry['end']}")
    if TIMER_WARNINGS:
        lines += ["", "Timer warnings ahead of the paths"]
        lines += [f"  {warning}" for warning in sorted(TIMER_WARNINGS)]
    return "\n".join(lines) + "\n"


def main():
    parser = argparse.ArgumentParser(description=__doc__)
    parser.add_argument("run", help="the sign-off run's output folder, with timing/ and report.json")
    parser.add_argument("--out", help="file for the summary; it is printed as well")
    args = parser.parse_args()
    try:
        report, slack_check, rows, paths = summarize(args.run, CORNERS)
        text = write(args.run, report, slack_check, rows, paths)
    except SummaryError as error:
        say(f"ERROR {error}")
        return 1
    print(text, end="")
    if args.out:
        with open(args.out + ".new", "w") as output:
            output.write(text)
        os.replace(args.out + ".new", args.out)
        say(f"written to {args.out}")
    return 0


if __name__ == "__main__":
    sys.exit(main())
