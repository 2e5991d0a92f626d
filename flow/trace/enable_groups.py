#!/usr/bin/env python3
# Enable groups of the synthesized enable flops

import collections
import csv
import re
import sys

netlist_path, activity_path, power_path, out_path = sys.argv[1:5]
OUTPUTS = {"Y", "QN", "CON", "SN", "GCLK", "H"}
PASS = re.compile(r"^(BUF|HB|INV)")

# Read the layout's netlist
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
        pins = {pin: net.strip().lstrip("\\").strip() for pin, net in re.findall(r"\.(\w+)\(([^()]*)\)", pending[2])}
        cells[pending[1]] = (pending[0], pins)
        pending = None
driver = {}
for name, (cell, pins) in cells.items():
    for pin, net in pins.items():
        if pin in OUTPUTS or pin.startswith("rd_out"):
            driver[net] = (name, pin)
print(f"enable_groups: read {len(cells)} cells from {netlist_path}")

# Read the workload's activity of every pin
activity = {}
for line in open(activity_path):
    match = re.match(r'set "::so::activity\((.*)\)" \{(\S+) (\S+)\}', line)
    if match:
        activity[match.group(1).replace("\\", "")] = (float(match.group(2)), float(match.group(3)))
print(f"enable_groups: read {len(activity)} activities from {activity_path}")

power = {}
with open(power_path) as table:
    for row in csv.DictReader(table, delimiter="\t"):
        if row["cell"].startswith(("SDFH", "DFF")):
            power[row["instance"]] = float(row["internal_w"])


# Follow a net back through buffers and inverters to the cell that makes it
def source(net):
    inverted = False
    while net in driver:
        name, _ = driver[net]
        cell, pins = cells[name]
        if not PASS.match(cell) or "A" not in pins:
            break
        inverted ^= cell.startswith("INV")
        net = pins["A"]
    return net, inverted


def unit(name):
    return name.split(".")[0] if "." in name else "(top)"


# Find each flop's feedback term and the select beside it
groups = collections.defaultdict(list)
untraced = collections.Counter()
for name, (cell, pins) in cells.items():
    if "$_DFFE_" not in name or "D" not in pins:
        continue
    own = pins["QN"]
    net, inverted_d = source(pins["D"])
    if net not in driver or driver[net][1] != "Y":
        untraced[unit(name)] += 1
        continue
    mux_name = driver[net][0]
    mux_cell, mux_pins = cells[mux_name]
    kind = re.match(r"^([A-Z]+)", mux_cell).group(1)
    feedback = [pin for pin, input_net in mux_pins.items() if pin != "Y" and source(input_net)[0] == own]
    split_term = re.match(r"^(AO|OA|AOI|OAI)$", kind) and all(re.match(r"^[A-Z]\d?$", pin) for pin in mux_pins)
    letters = {pin[0] for pin in feedback} if split_term else {"*"}
    if not feedback or len(letters) != 1:
        untraced[unit(name)] += 1
        continue
    letter = letters.pop()
    term = [pin for pin in mux_pins if pin != "Y" and pin not in feedback and (letter == "*" or pin[0] == letter)]
    if not term:
        untraced[unit(name)] += 1
        continue

    # The feedback passes while the others of an AND term are high, or those of an OR term are low
    # Products of several selects are taken as independent, which the activity alone cannot tell apart.
    and_term = kind in ("AO", "AOI", "AND", "NAND")
    distinct = {}
    for pin in term:
        key = f"{mux_name}.{pin}"
        if key in activity:
            distinct[mux_pins[pin]] = activity[key][1] if and_term else 1.0 - activity[key][1]
    if len(distinct) != len({mux_pins[pin] for pin in term}):
        untraced[unit(name)] += 1
        continue
    hold = 1.0
    for probability in distinct.values():
        hold *= probability
    key = (unit(name), tuple(sorted({source(net)[0] for net in distinct})))
    groups[key].append((name, 1.0 - hold, power.get(name, 0.0), len(distinct) > 1))

# Write one row per group
with open(out_path, "w") as out:
    out.write("unit\tselect\tbits\tload_share\tinternal_uw\tsaving_uw\tproduct\n")
    for (unit_name, select), members in sorted(groups.items()):
        share = sum(member[1] for member in members) / len(members)
        internal = sum(member[2] for member in members)
        saving = sum(member[2] * (1.0 - member[1]) for member in members)
        out.write(f"{unit_name}\t{'&'.join(select)}\t{len(members)}\t{share:.5f}\t{internal * 1e6:.3f}\t"
                  f"{saving * 1e6:.3f}\t{int(any(member[3] for member in members))}\n")
with open(out_path.replace(".tsv", "_untraced.tsv"), "w") as out:
    out.write("unit\tflops\n")
    for unit_name, count in sorted(untraced.items()):
        out.write(f"{unit_name}\t{count}\n")
traced = sum(len(members) for members in groups.values())
print(f"enable_groups: {traced} flops in {len(groups)} groups, {sum(untraced.values())} not traced {dict(untraced)}")
print(f"enable_groups: wrote {out_path}")
