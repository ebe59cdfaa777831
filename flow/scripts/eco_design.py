#!/usr/bin/env python3
# ------------------------------------------------------------------
# eco_design.py
# Design description of the ECO revision's sources
# ------------------------------------------------------------------

import json
import os
import sys

design_file, eco_dir = sys.argv[1], sys.argv[2]
prefix = os.path.relpath(eco_dir, os.path.dirname(os.path.abspath(design_file)))

with open(design_file) as stream:
    design = json.load(stream)


def moved(path):
    if path.startswith(("rtl/", "tb/")):
        return os.path.join(prefix, path)
    return path


design["files"] = [moved(path) for path in design["files"]]
design["bench"]["files"] = [moved(path) for path in design["bench"]["files"]]
for path in design["files"] + design["bench"]["files"]:
    if not os.path.exists(path):
        sys.exit(f"eco_design: {path} does not exist")

json.dump(design, sys.stdout, indent=2)
print()
