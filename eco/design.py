"""Writes the design file of a patched copy from the copy's own, with its paths."""

import json
import sys

source = sys.argv[1].rstrip("/")
with open(f"{source}/design.json") as handle:
    design = json.load(handle)


def moved(path):
    if path.startswith(("rtl/", "tb/", "model/")):
        return f"{source}/{path}"
    return path


design["files"] = [moved(path) for path in design["files"]]
design["bench"]["files"] = [moved(path) for path in design["bench"]["files"]]
design["model"] = moved(design["model"])
json.dump(design, sys.stdout, indent=2)
print()
