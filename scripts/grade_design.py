#!/usr/bin/env python3
import argparse
import json
import re

parser = argparse.ArgumentParser()
parser.add_argument("--design", required=True, help="design description of the patched copy")
parser.add_argument("--period-file", required=True, help="Tcl file that sets core_clk_period in ps")
parser.add_argument("--sdc", required=True, nargs="+", help="the grade's constraints that the flow reads")
parser.add_argument("--out", required=True)
args = parser.parse_args()

periods = re.findall(r"^\s*set\s+core_clk_period\s+([0-9.]+)", open(args.period_file).read(), re.M)
if len(periods) != 1:
    raise SystemExit(f"{args.period_file}: core_clk_period is set {len(periods)} times, not once")
period_ns = float(periods[0]) / 1000.0

with open(args.design) as handle:
    design = json.load(handle)

cores = [clock for clock in design["clocks"] if clock["port"] == "core_clk"]
if len(cores) != 1:
    raise SystemExit(f"{args.design}: {len(cores)} entries for core_clk")
if design["clocks"][0]["port"] != "core_clk":
    raise SystemExit(f"{args.design}: the bench takes the first clock's period, and core_clk is not first")
cores[0]["period_ns"] = period_ns
cores[0]["target_ns"] = period_ns
design["flow"]["sdc"] = args.sdc

with open(args.out, "w") as handle:
    json.dump(design, handle, indent=2)
    handle.write("\n")
print(f"{args.out}: core_clk at {period_ns:g} ns from {args.period_file}")
