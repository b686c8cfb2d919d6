#!/usr/bin/env python3
"""Design description of a patched copy of the sources."""
import argparse
import json
import os

parser = argparse.ArgumentParser()
parser.add_argument("--design", required=True, help="design.json of the patched copy")
parser.add_argument("--sources", required=True, help="folder of the patched copy, from the project's root")
parser.add_argument("--output", required=True)
args = parser.parse_args()

with open(args.design) as handle:
    design = json.load(handle)


# Point a path at the patched copy where the copy holds it
def patched(path):
    candidate = os.path.join(args.sources, path)
    return candidate if os.path.isfile(candidate) else path


design["files"] = [patched(path) for path in design["files"]]
design["bench"]["files"] = [patched(path) for path in design["bench"]["files"]]
design["spec"] = patched(design["spec"])
moved = sum(path.startswith(args.sources) for path in design["files"] + design["bench"]["files"])
with open(args.output, "w") as handle:
    json.dump(design, handle, indent=2)
    handle.write("\n")
print(f"eco_design: {moved} source and bench files taken from {args.sources}")
