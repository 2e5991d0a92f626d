#!/usr/bin/env python3
# Register clock insertion from sign-off's timing facts

import re
import statistics
import sys

netlist_path, *facts = sys.argv[1:]
OUTPUTS = {"Y", "QN", "CON", "SN", "GCLK", "H"}

# Find the port registers: a flop within three cells of an input port on D, or of an output port on QN
cells, inputs, outputs = {}, set(), set()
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
        cells[pending[1]] = (pending[0], {pin: net.strip().lstrip("\\").strip()
                                          for pin, net in re.findall(r"\.(\w+)\(([^()]*)\)", pending[2])})
        pending = None
driver, loads = {}, {}
for name, (cell, pins) in cells.items():
    for pin, net in pins.items():
        if pin in OUTPUTS or pin.startswith("rd_out"):
            driver[net] = name
        else:
            loads.setdefault(net, []).append(name)
flop = re.compile(r"^(SDFH|DFF)")


def bare(net):
    return re.sub(r"\[\d+\]$", "", net)


def reaches(net, forward, depth=3):
    todo, seen = [(net, 0)], set()
    while todo:
        current, level = todo.pop()
        if current in seen or level > depth:
            continue
        seen.add(current)
        if bare(current) in (outputs if forward else inputs):
            return True
        nexts = loads.get(current, []) if forward else [driver[current]] if current in driver else []
        for name in nexts:
            cell, pins = cells[name]
            if flop.match(cell) or cell.startswith("fakeram"):
                continue
            todo.extend((other, level + 1) for pin, other in pins.items() if (pin in OUTPUTS) == forward)
    return False


port_registers = {name for name, (cell, pins) in cells.items() if flop.match(cell)
                  and (reaches(pins["D"], False) or reaches(pins["QN"], True))}
print(f"clock_insertion: {len(port_registers)} port registers found in {netlist_path}")

# Summarize the sink arrivals of clk at each corner
print("facts\tset\tregisters\tmin_ps\tmean_ps\tmax_ps\tskew_ps")
for path in facts:
    arrivals = {}
    for line in open(path):
        fields = line.rstrip("\n").split("\t")
        if fields[0] == "sink" and fields[1] == "clk":
            arrivals[fields[2].rsplit("/", 1)[0]] = float(fields[3]) * 1e3
    for label, names in (("all", arrivals), ("port", [name for name in arrivals if name in port_registers])):
        values = [arrivals[name] for name in names]
        print(f"{path}\t{label}\t{len(values)}\t{min(values):.1f}\t{statistics.mean(values):.1f}\t{max(values):.1f}"
              f"\t{max(values) - min(values):.1f}")
