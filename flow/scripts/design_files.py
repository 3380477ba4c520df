#!/usr/bin/env python3
# ============================================================================
# design_files.py : synthesis sources from a design file
# ============================================================================

import json
import sys

# Simulation models of the macros never reach synthesis
key, path = sys.argv[1], sys.argv[2]
design = json.load(open(path))
if key == "top":
    print(design["top"])
else:
    names = design.get(key, [])
    print(" ".join(name for name in names if not name.startswith("models/")))
