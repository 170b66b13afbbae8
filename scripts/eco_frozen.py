#!/usr/bin/env python3
"""Write the frozen-layout exceptions of the ECO's sign-off from the ECO stage's own reports."""
import argparse
import re
import sys

parser = argparse.ArgumentParser()
parser.add_argument("--start-cells", required=True, help="start cell listing of the ECO stage")
parser.add_argument("--patch", required=True, help="patch report of the ECO stage")
parser.add_argument("--out", required=True)
args = parser.parse_args()


def printed(name):
    return name.replace("\\", "")


removed = []
resized = []
with open(args.start_cells) as handle:
    for number, line in enumerate(handle, 1):
        fields = line.split()
        if not fields:
            continue
        if fields[0] == "removed":
            removed.append((printed(fields[1]), fields[2]))
        elif fields[0] == "resized":
            if fields[4] != "same_footprint":
                sys.exit(f"eco_frozen: {fields[1]} changed footprint")
            resized.append((printed(fields[1]), fields[2], fields[3]))
        elif fields[0] == "moved":
            sys.exit(f"eco_frozen: start cell {fields[1]} moved")
        elif fields[0] != "added":
            sys.exit(f"eco_frozen: {args.start_cells}:{number}: unparsed line")

flops = []
with open(args.patch) as handle:
    for line in handle:
        match = re.match(r"clock (\S+) (\S+) beside (\S+)$", line.strip())
        if match:
            flops.append((printed(match.group(1)), match.group(2)))
if not flops:
    sys.exit("eco_frozen: no new registers in the patch report")

with open(args.out, "w") as out:
    out.write("# Written by scripts/eco_frozen.py from the ECO stage's reports (make eco-frozen); not edited by hand.\n")
    out.write("[frozen]\n")
    out.write('reason = "start cells that the patch left without loads are removed; new registers join the clock tree '
              'on the leaf of a register with the same clock and enable; start cells change only by a threshold '
              'swap in place"\n')
    out.write("except = [\n")
    for name, master in removed:
        out.write(f'  "{name}",  # removed {master}, no loads after the patch\n')
    for name, old, new in resized:
        out.write(f'  "{name}",  # {old} to {new}, same footprint, in place\n')
    for name, net in flops:
        out.write(f'  "{name}",  # new register on clock net {printed(net)}\n')
    out.write("]\n")
print(f"eco_frozen: {len(removed)} removed, {len(resized)} resized, {len(flops)} new registers")
