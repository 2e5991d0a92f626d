#!/usr/bin/env python3
# Registers and accesses of the SRAM wrappers

import collections
import csv
import re
import sys

power_path, activity_path = sys.argv[1:3]
KINDS = [
    ("staging", re.compile(r"^(u_append\.u_stage\d+)\.")),
    ("bank way", re.compile(r"^(u_bank\d+\.u_way\d+)\.")),
    ("read assembly", re.compile(r"^(u_read\.u_asm\d+)\.")),
    ("gather ring", re.compile(r"^(u_gather\.g_ring\[\d+\]\.u_gather)\.")),
]
REGISTERS = ["req_q", "write_q", "addr_q", "wdata_n_q", "rdata", "bist_q", "check_q", "pattern_q", "bist_fail"]

# Sum each wrapper kind's registers by name
wrappers = collections.defaultdict(set)
table = collections.defaultdict(lambda: [0, 0.0, 0.0])
with open(power_path) as source:
    for row in csv.DictReader(source, delimiter="\t"):
        if not row["cell"].startswith(("SDFH", "DFF")):
            continue
        for kind, pattern in KINDS:
            match = pattern.match(row["instance"])
            if match:
                wrappers[kind].add(match.group(1))
                register = re.split(r"[\[$]", row["instance"][match.end():])[0]
                entry = table[(kind, register if register in REGISTERS else "other")]
                entry[0] += 1
                entry[1] += float(row["internal_w"])
                entry[2] += float(row["total_w"])
print(f"sram_wrappers: read {power_path}")
print("kind\twrappers\tregister\tflops_per_wrapper\tinternal_uw_per_wrapper\ttotal_uw_per_wrapper")
for kind, _ in KINDS:
    count = len(wrappers[kind])
    for register in REGISTERS + ["other"]:
        flops, internal, total = table[(kind, register)]
        if flops:
            print(f"{kind}\t{count}\t{register}\t{flops / count:g}\t{internal / count * 1e6:.2f}\t{total / count * 1e6:.2f}")

for kind, _ in KINDS:
    flops = sum(table[(kind, register)][0] for register in REGISTERS + ["other"])
    total = sum(table[(kind, register)][2] for register in REGISTERS + ["other"])
    print(f"{kind}\t{len(wrappers[kind])}\tall\t{flops}\t-\t{total * 1e3:.3f} mW in all")

# Read the macro pins' static probabilities
activity = {}
for line in open(activity_path):
    match = re.match(r'set "::so::activity\((.*\.u_macro\.(ce_in|we_in))\)" \{(\S+) (\S+)\}', line)
    if match:
        activity[match.group(1).replace("\\", "")] = float(match.group(4))
print(f"sram_wrappers: read {activity_path}")

# The read share is bounded, since the activity gives each pin alone; the middle figure takes them as independent
print("macro\tkind\tce_high\twe_high\tread_low\tread_independent\tread_high")
for kind, _ in KINDS:
    for wrapper in sorted(wrappers[kind]):
        enable = activity[f"{wrapper}.u_macro.ce_in"]
        write = activity[f"{wrapper}.u_macro.we_in"]
        print(f"{wrapper}\t{kind}\t{enable:.4f}\t{write:.4f}\t{max(0.0, enable - write):.4f}\t"
              f"{enable * (1 - write):.4f}\t{min(enable, 1 - write):.4f}")
