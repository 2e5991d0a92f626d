#!/usr/bin/env python3
# Clock pin energy of a cell

import re
import sys

# Read one cell's internal power groups from a Liberty file
path, slew = sys.argv[1], float(sys.argv[2])
text = open(path).read()
print(f"clock_pin_energy: read {path}, input slew {slew} ps")


def block_end(source, start):
    depth = 0
    for index in range(source.index("{", start), len(source)):
        depth += {"{": 1, "}": -1}.get(source[index], 0)
        if depth == 0:
            return index
    raise ValueError("unbalanced Liberty group")


def interpolate(indices, values, point):
    if len(values) == 1:
        return values[0]
    for left in range(len(indices) - 1):
        if point <= indices[left + 1] or left == len(indices) - 2:
            share = (point - indices[left]) / (indices[left + 1] - indices[left])
            return values[left] + share * (values[left + 1] - values[left])


def numbers(group, name):
    match = re.search(name + r"\s*\([^)]*\)\s*\{(.*?)\}", group, re.S)
    if not match:
        return None
    body = match.group(1)
    index = re.search(r'index_1\s*\("([^"]*)"\)', body)
    rows = [[float(value) for value in row.split(",")]
            for row in re.findall(r'"([^"]*)"', re.search(r'values\s*\((.*?)\);', body, re.S).group(1))]
    indices = [float(value) for value in index.group(1).split(",")] if index else [0.0]

    # Take a two-dimensional table at its smallest load, along the input slew
    values = [row[0] for row in rows] if len(rows) > 1 else rows[0]
    return interpolate(indices, values, slew)


# Print each CLK group's rise and fall energy, and the sum of both supplies
for cell in sys.argv[3:]:
    start = text.index(f"cell ({cell})")
    cell_text = text[start:block_end(text, start)]
    print(f"cell {cell} area {re.search(r'area : ([0-9.]+)', cell_text).group(1)} um2")
    for pin in ("CLK", "GCLK"):
        at = cell_text.find(f"pin ({pin})")
        if at < 0:
            continue
        pin_text = cell_text[at:block_end(cell_text, at)]
        for match in re.finditer(r"internal_power \(\) \{", pin_text):
            group = pin_text[match.start():block_end(pin_text, match.start())]
            when = re.search(r'when : "([^"]*)"', group)
            related = re.search(r'related_pin : "([^"]*)"', group)
            supply = re.search(r"related_pg_pin : (\w+)", group).group(1)
            rise, fall = numbers(group, "rise_power"), numbers(group, "fall_power")
            print(f"  {pin} {supply} sum={rise + fall:.4f} related={related.group(1) if related else '-'} when={when.group(1) if when else '-'}"
                  f" rise={rise} fall={fall}")
