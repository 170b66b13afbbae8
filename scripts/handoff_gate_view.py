import argparse
import os
import sys

# The kit's clock gates pass the clock only "when (ENA) + (!ENA * SE)", which the timer reads as no edge at all once
# case analysis holds the test enable high, so shift mode would leave every gated register unclocked. The copy drops
# that condition from the clock-to-output arcs and keeps the rest of the file as it is.
parser = argparse.ArgumentParser()
parser.add_argument("source")
parser.add_argument("copy")
args = parser.parse_args()

depth = 0
timing_depth = None
combinational = False
dropped = 0
with open(args.source) as source, open(args.copy + ".tmp", "w") as copy:
    for line in source:
        text = line.strip()
        if timing_depth is None and text.startswith("timing ()"):
            timing_depth, combinational = depth, False
        if timing_depth is not None and text.startswith("timing_type : combinational"):
            combinational = True
        if timing_depth is not None and combinational and text == 'when : "(ENA) + (!ENA * SE)";':
            dropped += 1
            copy.write("\n")
        else:
            copy.write(line)
        depth += line.count("{") - line.count("}")
        if timing_depth is not None and depth <= timing_depth:
            timing_depth = None

if depth != 0 or dropped == 0:
    sys.exit(f"{args.source}: braces off by {depth}, {dropped} clock gate arcs changed")
os.replace(args.copy + ".tmp", args.copy)
print(f"{args.copy}: {dropped} clock gate arcs without the enable condition")
