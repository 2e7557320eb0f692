#!/usr/bin/env python3
"""Print the RTL files of a design description, as absolute paths, for the flow."""
import json
import os
import sys

root = os.path.dirname(os.path.dirname(os.path.dirname(os.path.abspath(__file__))))
design = json.load(open(sys.argv[1]))
files = [os.path.join(root, name) for name in design["files"]]
missing = [name for name in files if not os.path.exists(name)]
if missing:
    sys.exit("missing RTL files: " + " ".join(missing))
print(" ".join(files))
