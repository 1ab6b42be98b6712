#!/usr/bin/env python3
"""Design file of the patched copy: the copy's own design file, with every source path taken from the copy.

usage: design_file.py COPY/design.json COPY OUT.json
"""

import json
import sys

source, folder, out = sys.argv[1:4]
design = json.load(open(source))


def moved(path):
    return f"{folder}/{path}"


design["files"] = [moved(path) for path in design["files"]]
design["inc"] = [moved(path) for path in design.get("inc", [])]
design["bench"]["files"] = [moved(path) for path in design["bench"]["files"]]
design["bench"]["inc"] = [moved(path) for path in design["bench"].get("inc", [])]
design["model"] = moved(design["model"])
with open(out, "w") as handle:
    json.dump(design, handle, indent=2)
    handle.write("\n")
print(f"design_file: {out} names {len(design['files'])} RTL files of {folder}")
