#!/usr/bin/env python3
# ============================================================================
# design_paths.py : design file of a patched copy, from the root
# ============================================================================

import json
import os
import sys

copy = sys.argv[1].rstrip("/")
design = json.load(open(os.path.join(copy, "design.json")))

design["files"] = [os.path.join(copy, name) for name in design["files"]]
design["bench"]["files"] = [os.path.join(copy, name) for name in design["bench"]["files"]]
design["model"] = os.path.join(copy, design["model"])

with open(sys.argv[2], "w") as stream:
    json.dump(design, stream, indent=2)
    stream.write("\n")
