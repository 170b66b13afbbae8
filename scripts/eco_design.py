#!/usr/bin/env python3
"""Write the design description of the patched copy: every path points into the copy."""
import argparse
import json

parser = argparse.ArgumentParser()
parser.add_argument("--design", required=True)
parser.add_argument("--source", required=True, help="folder of the patched copy, from the project's root")
parser.add_argument("--out", required=True)
args = parser.parse_args()

patched_path = args.out.rsplit("/", 1)[0] + "/design.json"
with open(patched_path) as handle:
    design = json.load(handle)


def inside(path):
    return f"{args.source}/{path}"


design["files"] = [inside(path) for path in design["files"]]
design["inc"] = [inside(path) for path in design["inc"]]
bench = design["bench"]
bench["files"] = [inside(path) for path in bench["files"]]
bench["inc"] = [inside(path) for path in bench["inc"]]
bench["data"] = [inside(path) for path in bench["data"]]
bench["plusargs"] = [f"{run} +cases={args.source}/tests/cases" for run in bench["plusargs"]]
design["model"] = inside(design["model"])

with open(args.out, "w") as handle:
    json.dump(design, handle, indent=2)
    handle.write("\n")
