#!/usr/bin/env python3
"""Design description of an ECO's patched copy, with its paths taken from the project root."""

import json
import os
import sys

if len(sys.argv) != 3:
    sys.exit("usage: eco_design.py COPY_FOLDER OUTPUT")
copy, output = sys.argv[1:]
with open(os.path.join(copy, "design.json")) as file:
    design = json.load(file)


# Files of the copy get its folder, the rest stay where they are
def rooted(path):
    return os.path.join(copy, path) if os.path.exists(os.path.join(copy, path)) else path


design["files"] = [rooted(path) for path in design["files"]]
design["bench"]["files"] = [rooted(path) for path in design["bench"]["files"]]
for path in design["files"] + design["bench"]["files"]:
    if not os.path.exists(path):
        sys.exit(f"eco design: {path} does not exist")
with open(output, "w") as file:
    json.dump(design, file, indent=2)
    file.write("\n")
