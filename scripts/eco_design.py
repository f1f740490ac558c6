#!/usr/bin/env python3
"""Print design.json of a patched source copy, its paths leading into the copy."""
import json
import os
import sys

source = sys.argv[1].rstrip("/")
with open(os.path.join(source, "design.json")) as stream:
    design = json.load(stream)


def inside(path):
    full = os.path.join(source, path)
    if not os.path.exists(full):
        sys.exit(f"eco_design: {full} does not exist")
    return full


design["files"] = [inside(path) for path in design["files"]]
bench = design["bench"]
bench["files"] = [inside(path) for path in bench["files"]]
bench["data"] = [inside(path) for path in bench["data"]]
runs = []
for plusargs in bench["plusargs"]:
    test = dict(word[1:].split("=", 1) for word in plusargs.split() if "=" in word).get("test")
    if test is None:
        sys.exit(f"eco_design: bench run '{plusargs}' names no test")
    runs.append(f"{plusargs} +case={source}/tests/cases/{test}")
bench["plusargs"] = runs
design["model"] = inside(design["model"])
json.dump(design, sys.stdout, indent=2)
print()
