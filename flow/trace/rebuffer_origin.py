#!/usr/bin/env python3
# Origin and nets of the final rebuffer cells

import collections
import re
import sys

# Inputs: the final netlist, then pairs of a stage and the step listing of its rerun
netlist_path, *pairs = sys.argv[1:]
OUTPUTS = {"Y", "QN", "CON", "SN", "GCLK", "H"}
PASS = re.compile(r"^(BUF|HB|INV)")

# Take each name's first appearance over the stages' steps as its origin
origin = {}
for stage, path in zip(pairs[0::2], pairs[1::2]):
    previous, current = set(), collections.OrderedDict()
    for line in open(path):
        step, name, _ = line.rstrip("\n").split("\t")
        current.setdefault(step, set()).add(name)
    for step, names in current.items():
        for name in names - previous:
            origin.setdefault(name, f"{stage} {step}")
        previous = names
print(f"rebuffer_origin: read the steps of {' '.join(pairs[0::2])}")

cells = {}
pending = None
for line in open(netlist_path):
    if pending is None:
        match = re.match(r"^\s*([A-Za-z]\w*)\s+(\\\S+|[A-Za-z_]\S*)\s+\((.*)$", line)
        if not match or match.group(1) in ("module", "input", "output", "wire", "inout", "assign"):
            continue
        pending = [match.group(1), match.group(2).lstrip("\\"), match.group(3)]
    else:
        pending[2] += line
    if pending[2].rstrip().endswith(");"):
        cells[pending[1]] = (pending[0], {pin: net.strip().lstrip("\\").strip()
                                          for pin, net in re.findall(r"\.(\w+)\(([^()]*)\)", pending[2])})
        pending = None
driver, loads = {}, collections.defaultdict(list)
for name, (cell, pins) in cells.items():
    for pin, net in pins.items():
        if pin in OUTPUTS or pin.startswith("rd_out"):
            driver[net] = name
        else:
            loads[net].append((name, pin))


# Find the net's source above the buffer tree, and count the tree's sinks
def source(net):
    while net in driver and PASS.match(cells[driver[net]][0]) and "A" in cells[driver[net]][1]:
        net = cells[driver[net]][1]["A"]
    return net


def sinks(net):
    count, units, todo = 0, collections.Counter(), [net]
    while todo:
        for name, pin in loads[todo.pop()]:
            cell, pins = cells[name]
            if PASS.match(cell):
                todo.extend(other for out_pin, other in pins.items() if out_pin in OUTPUTS)
            else:
                count += 1
                if "." in name:
                    units[name.split(".")[0]] += 1
    return count, units


# Name the unit of the source's driver, or else of most of the tree's sinks, since synthesis left the logic flat
def unit(net):
    name = driver.get(net, net)
    if "." in name:
        return name.split(".")[0]
    units = fanout_cache[net][1]
    if units:
        return units.most_common(1)[0][0] + " (by sinks)"
    return "(port)" if net not in driver else "(logic only)"


def width(count):
    for limit, label in ((1, "1"), (4, "2-4"), (16, "5-16"), (64, "17-64"), (256, "65-256")):
        if count <= limit:
            return label
    return ">256"


by_origin = collections.Counter()
by_unit = collections.defaultdict(collections.Counter)
by_fanout = collections.defaultdict(collections.Counter)
roots = collections.defaultdict(collections.Counter)
fanout_cache = {}
for name, (cell, pins) in cells.items():
    if not name.startswith("rebuffer"):
        continue
    step = origin.get(name, "unknown")
    root = source(pins["A"])
    if root not in fanout_cache:
        fanout_cache[root] = sinks(root)
    by_origin[step] += 1
    by_unit[step][unit(root)] += 1
    by_fanout[step][width(fanout_cache[root][0])] += 1
    roots[step][root] += 1

print("origin\trebuffers\tnets")
for step, count in by_origin.most_common():
    print(f"{step}\t{count}\t{len(roots[step])}")
print("origin\tunit\trebuffers")
for step in by_origin:
    for name, count in by_unit[step].most_common():
        print(f"{step}\t{name}\t{count}")
print("origin\tsinks_of_source_net\trebuffers")
for step in by_origin:
    for label in ("1", "2-4", "5-16", "17-64", "65-256", ">256"):
        print(f"{step}\t{label}\t{by_fanout[step][label]}")
print("origin\tsource_net\trebuffers\tsinks")
for step in by_origin:
    for root, count in roots[step].most_common(5):
        print(f"{step}\t{root}\t{count}\t{fanout_cache[root][0]}")
