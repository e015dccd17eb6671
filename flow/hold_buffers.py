#!/usr/bin/env python3
# Hold buffers by class of path

import argparse
import collections
import re
import sys

parser = argparse.ArgumentParser()
parser.add_argument("def_file", help="placed or routed DEF")
parser.add_argument("--prefix", default="hold", help="name prefix of the hold buffers")
arguments = parser.parse_args()

text = open(arguments.def_file).read()
components = re.search(r"^COMPONENTS \d+ ;(.*?)^END COMPONENTS", text, re.S | re.M)
nets_section = re.search(r"^NETS \d+ ;(.*?)^END NETS", text, re.S | re.M)
if not components or not nets_section:
    sys.exit(f"hold_buffers: ERROR {arguments.def_file} has no COMPONENTS or NETS section")
master = dict(re.findall(r"^\s*-\s+(\S+)\s+(\S+)", components.group(1), re.M))
nets = {}
net_of = {}
for block in nets_section.group(1).split(";"):
    head = block.split("+")[0].split()
    if len(head) < 2 or head[0] != "-":
        continue
    pins = re.findall(r"\(\s*(\S+)\s+(\S+)\s*\)", block.split("+")[0])
    nets[head[1]] = pins
    for pin in pins:
        net_of[pin] = head[1]


def is_hold(inst):
    return inst.startswith(arguments.prefix) and master.get(inst, "").startswith(("BUF", "HB"))


def driver(net):
    for inst, pin in nets.get(net, []):
        if inst == "PIN":
            return ("PIN", pin)
        if pin in ("Y", "QN", "Q") or pin.startswith("rd_out"):
            return (inst, pin)
    return None


# Group the buffers by the net that feeds their tree, and classify each tree by its loads
holds = [inst for inst in master if is_hold(inst)]
trees = collections.defaultdict(list)
for hold in holds:
    net = net_of.get((hold, "A"))
    while net and driver(net) and is_hold(driver(net)[0]):
        net = net_of.get((driver(net)[0], "A"))
    trees[net].append(hold)

classes = collections.Counter()
for net, members in trees.items():
    loads = []
    for hold in members:
        for inst, pin in nets.get(net_of.get((hold, "Y")), []):
            if (inst, pin) != (hold, "Y") and not is_hold(inst):
                loads.append((inst, pin))
    source = driver(net)
    kinds = set()
    for inst, pin in loads:
        cell = master.get(inst, "")
        if inst == "PIN":
            kinds.add("output port")
        elif cell.startswith("SDF") and pin == "SI":
            kinds.add("scan input")
        elif cell.startswith("fakeram"):
            kinds.add("macro input")
        elif cell.startswith(("SDF", "DFF", "DLL")):
            kinds.add("register data")
        else:
            kinds.add("logic")
    start = "input port" if source and source[0] == "PIN" else "cell"
    if source and source[0] != "PIN" and master.get(source[0], "").startswith("fakeram"):
        start = "macro output"
    label = "scan input" if kinds == {"scan input"} else " and ".join(sorted(kinds))
    if start == "input port" or (source and master.get(source[0], "").startswith("BUF") and
                                 any(i == "PIN" for i, _ in nets.get(net_of.get((source[0], "A")), []))):
        label = "from an input port to " + label
    classes[label] += len(members)

print(f"hold_buffers: {len(holds)} hold buffers in {arguments.def_file}")
for label, count in classes.most_common():
    print(f"hold_buffers: {count:6d}  {label}")
