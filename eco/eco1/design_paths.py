#!/usr/bin/env python3
# ============================================================================
# design_paths.py : points a copied design file into its copy
# ============================================================================

import json
import os
import sys

copy = sys.argv[1].rstrip("/")
path = os.path.join(copy, "design.json")
design = json.load(open(path))

design["files"] = [os.path.join(copy, name) for name in design["files"]]
design["bench"]["files"] = [os.path.join(copy, name) for name in design["bench"]["files"]]
design["model"] = os.path.join(copy, design["model"])

with open(path, "w") as stream:
    json.dump(design, stream, indent=2)
    stream.write("\n")
