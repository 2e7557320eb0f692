#!/usr/bin/env python3
"""Print the RTL files of a design description, as absolute paths, for the flow.

With --hardened PART.json STUB.v, the files that only the hardened part uses are left out
and STUB.v (its ports alone) stands in, so that synthesis keeps the part as a black box
without parameters."""
import json
import os
import sys

root = os.path.dirname(os.path.dirname(os.path.dirname(os.path.abspath(__file__))))
arguments = sys.argv[1:]
files = json.load(open(os.path.join(root, arguments[0])))["files"]
if "--hardened" in arguments:
    index = arguments.index("--hardened")
    part = json.load(open(os.path.join(root, arguments[index + 1])))
    part_files = set(part["files"])
    stub = arguments[index + 2]
    top_files = set()
    for name in files:
        if name not in part_files:
            top_files.add(name)
    shared = {name for name in part_files if os.path.basename(name)[:-3] != part["top"] and any(
        os.path.basename(name)[:-3] in open(os.path.join(root, other)).read() for other in top_files)}
    files = [name for name in files if name not in part_files or name in shared] + [stub]
files = [os.path.join(root, name) for name in files]
missing = [name for name in files if not os.path.exists(name)]
if missing:
    sys.exit("missing RTL files: " + " ".join(missing))
print(" ".join(files))
