# ECO source copy

import json
import os
import sys

# Point every source of the patched design.json at the copy's final place, from the project's root
staging, root = sys.argv[1], sys.argv[2]
path = os.path.join(staging, "design.json")
design = json.load(open(path))
design["files"] = [os.path.join(root, name) for name in design["files"]]
design["bench"]["files"] = [os.path.join(root, name) for name in design["bench"]["files"]]
design["inc"] = [os.path.join(root, name) for name in design["inc"]]
design["bench"]["inc"] = [os.path.join(root, name) for name in design["bench"]["inc"]]
design["spec"] = "doc/interface.rst"
design["model"] = os.path.join(root, design["model"])

for name in design["files"] + design["bench"]["files"]:
    if not os.path.isfile(os.path.join(staging, os.path.relpath(name, root))):
        sys.exit(f"eco: {name} is missing from the patched copy")

with open(path, "w") as out:
    json.dump(design, out, indent=2)
    out.write("\n")
print(f"eco: {len(design['files'])} RTL and {len(design['bench']['files'])} bench files in {path}")
