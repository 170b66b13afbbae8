#!/usr/bin/env python3
"""Write the one-chain derivative's design description from release 1.1's patched copy.

Every path that points into release 1.1's copy is moved into the derivative's copy, and the bench is told the
number of chains by a define, since the bench may not override the design's parameters."""
import argparse
import json
import re

parser = argparse.ArgumentParser()
parser.add_argument("--design", required=True, help="design description of release 1.1's patched copy")
parser.add_argument("--source", required=True, help="folder of release 1.1's patched copy")
parser.add_argument("--target", required=True, help="folder of the derivative's copy")
parser.add_argument("--chains", required=True, type=int)
parser.add_argument("--out", required=True)
args = parser.parse_args()

with open(args.design) as handle:
    text = handle.read()
design = json.loads(text.replace(f"{args.source}/", f"{args.target}/"))
if f"{args.source}/" in json.dumps(design):
    raise SystemExit(f"{args.design}: a path still points into {args.source}")

# The derivative's RTL must set the chains that the bench is told.
top = [path for path in design["files"] if path.endswith("/chest.sv")]
if len(top) != 1:
    raise SystemExit(f"{args.design}: {len(top)} top files")
found = re.findall(r"parameter\s+int\s+CHAINS\s*=\s*(\d+)", open(top[0]).read())
if found != [str(args.chains)]:
    raise SystemExit(f"{top[0]}: CHAINS is {found}, not {args.chains}")

design["bench"]["defines"] = {"CHEST_CHAINS": args.chains}
with open(args.out, "w") as handle:
    json.dump(design, handle, indent=2)
    handle.write("\n")
print(f"{args.out}: CHAINS = {args.chains}, sources in {args.target}")
