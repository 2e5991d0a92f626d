#!/usr/bin/env python3
# Power by cell group

import csv
import re
import sys

REGISTER = re.compile(r"^(SDFH|DFF|DHL|DLL|ASYNC)")
GROUPS = [
    ("registers", lambda name, cell: REGISTER.match(cell)),
    ("clock gates", lambda name, cell: cell.startswith("ICG")),
    ("SRAM macros", lambda name, cell: cell.startswith("fakeram")),
    ("clock tree buffers", lambda name, cell: name.startswith("clkbuf") or name.endswith("_clock_buffer")),
    ("rebuffer*", lambda name, cell: name.startswith("rebuffer")),
    ("hold*", lambda name, cell: name.startswith("hold")),
    ("port buffers", lambda name, cell: re.match(r"^(input|output)\d+$", name)),
    ("scan enable tree", lambda name, cell: name.startswith("scan_enable")),
    ("load_slew*", lambda name, cell: name.startswith("load_slew")),
    ("remap*", lambda name, cell: name.startswith("remap")),
    ("other added cells", lambda name, cell: not name.startswith("_") and "." not in name),
    ("synthesized logic", lambda name, cell: True),
]
SKIPPED = re.compile(r"^(FILLER|TAPCELL|DECAP)")

# Sum each group's cells and power
path = sys.argv[1]
totals = {name: [0, 0.0, 0.0, 0.0, 0.0] for name, _ in GROUPS}
with open(path) as table:
    for row in csv.DictReader(table, delimiter="\t"):
        name, cell = row["instance"], row["cell"]
        if SKIPPED.match(cell):
            continue
        for group, test in GROUPS:
            if test(name, cell):
                entry = totals[group]
                entry[0] += 1
                for index, column in enumerate(("internal_w", "switching_w", "leakage_w", "total_w")):
                    entry[index + 1] += float(row[column])
                break

print(f"power_groups: read {path}")
print("group\tcells\tinternal_mw\tswitching_mw\tleakage_mw\ttotal_mw")
block = [0, 0.0, 0.0, 0.0, 0.0]
for group, _ in GROUPS:
    entry = totals[group]
    print("\t".join([group, str(entry[0])] + [f"{value * 1e3:.3f}" for value in entry[1:]]))
    if group != "SRAM macros":
        block = [a + b for a, b in zip(block, entry)]
print("\t".join(["block cells", str(block[0])] + [f"{value * 1e3:.3f}" for value in block[1:]]))
