#!/usr/bin/env python3
"""design.json of the patched copy, with every path under the copy's folder"""

import argparse
import json

parser = argparse.ArgumentParser()
parser.add_argument("design", help="design.json of the patched copy")
parser.add_argument("--prefix", required=True, help="the copy's folder, from the project's root")
arguments = parser.parse_args()

with open(arguments.design) as handle:
    design = json.load(handle)

prefix = arguments.prefix.rstrip("/") + "/"

# point the sources and the bench's data at the copy
design["files"] = [prefix + name for name in design["files"]]
design["inc"] = [prefix + name for name in design["inc"]]
bench = design["bench"]
bench["files"] = [prefix + name for name in bench["files"]]
bench["inc"] = [prefix + name for name in bench["inc"]]
bench["data"] = [prefix + name for name in bench["data"]]
if design.get("model"):
    design["model"] = prefix + design["model"]

# The bench reads its vectors from tests/cases unless told otherwise.
cases = [name for name in bench["data"] if name.endswith("tests/cases")]
if len(cases) != 1:
    raise SystemExit("design_copy: the bench's data must hold exactly one tests/cases folder")
bench["plusargs"] = [plusargs + " +cases=" + cases[0] for plusargs in bench["plusargs"]]

print(json.dumps(design, indent=2))
