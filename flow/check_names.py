#!/usr/bin/env python3
"""Check that no net of a layout takes the name of an instance.

Usage: check_names.py DEF

In SPEF, a node is written NAME:INDEX both for an instance's pin and for an inner node of a net, so a timer that
reads a SPEF resolves a net whose name is also an instance's as that instance, fails to find the pin, and drops the
net's parasitics. The layout must therefore keep the two name spaces apart.
"""

import re
import sys


def fail(text):
    print(f"check-names: FAIL {text}")
    sys.exit(1)


def main():
    if len(sys.argv) != 2:
        fail("usage: check_names.py DEF")
    path = sys.argv[1]
    instances = set()
    nets = set()
    section = None
    counts = {}
    try:
        handle = open(path)
    except OSError as error:
        fail(f"cannot read {path}: {error}")
    with handle:
        for line in handle:
            stripped = line.strip()
            match = re.match(r"^(COMPONENTS|NETS|SPECIALNETS) (\d+)", stripped)
            if match:
                section = match.group(1)
                counts[section] = int(match.group(2))
                continue
            if stripped.startswith("END "):
                section = None
                continue
            if section and stripped.startswith("- "):
                name = stripped.split()[1]
                if section == "COMPONENTS":
                    instances.add(name)
                else:
                    nets.add(name)
    for section in ("COMPONENTS", "NETS"):
        if section not in counts:
            fail(f"{path} has no {section} section")
    if len(instances) != counts["COMPONENTS"]:
        fail(f"read {len(instances)} instances of the {counts['COMPONENTS']} that {path} declares")
    clashes = sorted(instances & nets)
    for name in clashes[:20]:
        print(f"check-names: net and instance both named {name}")
    print(f"check-names: {len(instances)} instances, {len(nets)} nets, {len(clashes)} names shared")
    if clashes:
        fail(f"{len(clashes)} nets take an instance's name, and a SPEF reader would lose their parasitics")
    print("check-names: PASS")


main()
