import argparse
import os
import sys

# The router stamps its own name and version on the first line. A committed view says instead which target wrote
# it, so that a rebuild differs only where the timing does.
parser = argparse.ArgumentParser()
parser.add_argument("--target", required=True)
parser.add_argument("files", nargs="+")
args = parser.parse_args()

for path in args.files:
    with open(path) as handle:
        lines = handle.readlines()
    while lines and "generated-by" in lines[0]:
        lines.pop(0)
    text = f"Written by 'make {args.target}' from the final layout. Do not edit."
    stamp = f"/* {text} */\n" if path.endswith(".lib") else f"# {text}\n"
    if lines and lines[0] == stamp:
        continue
    body = "".join(lines)
    if "generated-by" in body:
        sys.exit(f"{path}: a tool stamp is left below the first line")
    with open(path + ".tmp", "w") as handle:
        handle.write(stamp + body)
    os.replace(path + ".tmp", path)
