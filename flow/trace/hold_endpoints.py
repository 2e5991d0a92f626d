#!/usr/bin/env python3
# Hold buffers by the endpoint they serve

import collections
import re
import sys

netlist_path = sys.argv[1]
OUTPUTS = {"Y", "QN", "CON", "SN", "GCLK", "H"}
PASS = re.compile(r"^(BUF|HB|INV)")

# Read the layout's netlist and its ports
cells = {}
inputs, outputs = set(), set()
pending = None
for line in open(netlist_path):
    port = re.match(r"^\s*(input|output)\s+(\[\d+:\d+\]\s+)?(\S+);", line)
    if port:
        (inputs if port.group(1) == "input" else outputs).add(port.group(3).lstrip("\\"))
        continue
    if pending is None:
        match = re.match(r"^\s*([A-Za-z]\w*)\s+(\\\S+|[A-Za-z_]\S*)\s+\((.*)$", line)
        if not match or match.group(1) in ("module", "input", "output", "wire", "inout", "assign"):
            continue
        pending = [match.group(1), match.group(2).lstrip("\\"), match.group(3)]
    else:
        pending[2] += line
    if pending[2].rstrip().endswith(");"):
        pins = {pin: net.strip().lstrip("\\").strip() for pin, net in re.findall(r"\.(\w+)\(([^()]*)\)", pending[2])}
        cells[pending[1]] = (pending[0], pins)
        pending = None
driver, loads = {}, collections.defaultdict(list)
for name, (cell, pins) in cells.items():
    for pin, net in pins.items():
        if pin in OUTPUTS or pin.startswith("rd_out"):
            driver[net] = (name, pin)
        else:
            loads[net].append((name, pin))
print(f"hold_endpoints: read {len(cells)} cells from {netlist_path}")


# Look back through up to three cells of logic for an input port or an SRAM output
def source_kind(net):
    todo, seen = [(net, 0)], set()
    kinds = set()
    while todo:
        current, depth = todo.pop()
        if current in seen:
            continue
        seen.add(current)
        if current not in driver:
            if re.sub(r"\[\d+\]$", "", current) in inputs:
                kinds.add("port")
            continue
        name, _ = driver[current]
        cell, pins = cells[name]
        if cell.startswith("fakeram"):
            kinds.add("sram")
        elif re.match(r"^input\d+$", name):
            kinds.add("port")
        elif re.match(r"^(SDFH|DFF)", cell):
            continue
        elif PASS.match(cell) or depth < 3:
            todo.extend((input_net, depth + (0 if PASS.match(cell) else 1))
                        for pin, input_net in pins.items() if pin not in OUTPUTS)
    return kinds


# Follow each hold buffer's output through buffers to the pins it ends on
def endpoints(net):
    found, todo, seen = [], [net], set()
    while todo:
        current = todo.pop()
        if current in seen:
            continue
        seen.add(current)
        if re.sub(r"\[\d+\]$", "", current) in outputs:
            found.append(("port", current))
        for name, pin in loads[current]:
            cell, pins = cells[name]
            if cell.startswith("fakeram") or re.match(r"^(SDFH|DFF)", cell):
                found.append((name, pin))
            else:
                todo.extend(net for out_pin, net in pins.items() if out_pin in OUTPUTS)
    return found


def unit(name):
    return name.split(".")[0] if "." in name else "(top)"


classes = collections.Counter()
by_unit = collections.Counter()
for name, (cell, pins) in cells.items():
    if not name.startswith("hold"):
        continue
    ends = endpoints(pins["Y"])
    sources = source_kind(pins["A"])
    kinds = set()
    for end, pin in ends:
        if end == "port":
            kinds.add("output port")
            continue
        end_cell = cells[end][0]
        if end_cell.startswith("fakeram"):
            kinds.add("SRAM input")
        elif pin == "SI":
            kinds.add("scan input of the next flop")
        elif "port" in sources:
            kinds.add("register after an input port")
        elif "sram" in sources:
            kinds.add("SRAM read register")
        elif re.match(r"^(SDFH|DFF)", end_cell):
            kinds.add("other register input")
        else:
            kinds.add(f"other ({end_cell} {pin})")
    label = " and ".join(sorted(kinds)) if kinds else "no endpoint found"
    classes[label] += 1
    first = ends[0][0] if ends else name
    by_unit[unit(first if first != "port" else name)] += 1

print("class\thold_buffers")
for label, count in classes.most_common():
    print(f"{label}\t{count}")
print(f"total\t{sum(classes.values())}")
print("unit\thold_buffers")
for name, count in by_unit.most_common():
    print(f"{name}\t{count}")
