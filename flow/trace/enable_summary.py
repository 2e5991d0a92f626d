#!/usr/bin/env python3
# Enable groups by unit

import collections
import csv
import math
import sys

# Energies per clock cycle in fJ, from the Liberty readout, and the areas in um2
groups_path, power_path = sys.argv[1:3]
FLOP_HOLD_FJ, GATE_OFF_FJ, GATE_ON_FJ = 0.99, 0.366, 1.19
GATE_AREA, MUX_AREA = 0.26244, 0.11664
HERTZ = 1.11e9
BINS = [(1, 1), (2, 3), (4, 7), (8, 15), (16, 31), (32, 10**9)]
AREA_WIDTH = math.ceil(GATE_AREA / MUX_AREA)


def power_width(share):
    if share >= 1.0:
        return math.inf
    return max(1, math.ceil((GATE_OFF_FJ * (1 - share) + GATE_ON_FJ * share) / (FLOP_HOLD_FJ * (1 - share))))


# Sum the flops' internal power per unit
flop_power = collections.Counter()
with open(power_path) as table:
    for row in csv.DictReader(table, delimiter="\t"):
        if row["cell"].startswith(("SDFH", "DFF")):
            name = row["instance"]
            flop_power[name.split(".")[0] if "." in name else "(top)"] += float(row["internal_w"])

units = collections.defaultdict(lambda: {"flops": 0, "groups": [0] * len(BINS), "internal": 0.0, "gross": 0.0,
                                         "net": 0.0, "gated_bits": 0, "gates": 0, "shares": []})
with open(groups_path) as table:
    for row in csv.DictReader(table, delimiter="\t"):
        entry = units[row["unit"]]
        bits, share = int(row["bits"]), float(row["load_share"])
        entry["flops"] += bits
        entry["internal"] += float(row["internal_uw"])
        entry["gross"] += float(row["saving_uw"])
        entry["shares"].append((share, bits))
        for index, (low, high) in enumerate(BINS):
            if low <= bits <= high:
                entry["groups"][index] += 1
        cost = (GATE_OFF_FJ * (1 - share) + GATE_ON_FJ * share) * HERTZ * 1e-9
        if bits >= max(AREA_WIDTH, power_width(share)):
            entry["net"] += float(row["saving_uw"]) - cost
            entry["gated_bits"] += bits
            entry["gates"] += 1

print(f"enable_summary: read {groups_path}; gate pays in area from {AREA_WIDTH} bits")
for share in (0.0, 0.05, 0.25, 0.5, 0.75, 0.9):
    print(f"enable_summary: load share {share:.2f} needs {power_width(share)} bits for power")
print("unit\tflops_all_mw\tenable_flops\tenable_flops_mw\tg1\tg2_3\tg4_7\tg8_15\tg16_31\tg32\tmean_share"
      "\tgross_saving_mw\tgates\tgated_bits\tnet_saving_mw")
for unit in sorted(units, key=lambda name: -flop_power[name]):
    entry = units[unit]
    share = sum(s * b for s, b in entry["shares"]) / max(1, entry["flops"])
    print("\t".join([unit, f"{flop_power[unit] * 1e3:.2f}", str(entry["flops"]), f"{entry['internal'] / 1e3:.2f}"]
                    + [str(count) for count in entry["groups"]]
                    + [f"{share:.3f}", f"{entry['gross'] / 1e3:.2f}", str(entry["gates"]), str(entry["gated_bits"]),
                       f"{entry['net'] / 1e3:.2f}"]))
