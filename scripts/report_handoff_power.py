import argparse
import csv
import json
import os
import sys
import tomllib

parser = argparse.ArgumentParser()
parser.add_argument("--signoff", required=True, help="a sign-off run's output folder")
parser.add_argument("--limits", required=True, help="the configuration part that holds [power.macro_mw]")
args = parser.parse_args()

with open(os.path.join(args.signoff, "report.json")) as handle:
    report = json.load(handle)
figures = report["figures"]
with open(args.limits, "rb") as handle:
    allowance = tomllib.load(handle).get("power", {}).get("macro_mw", {})
if not allowance:
    sys.exit(f"{args.limits}: no [power.macro_mw]")

# Every instance's Liberty power at the workload, by kind.
groups = {}
macros = {}
with open(os.path.join(args.signoff, "power", "instances.tsv")) as handle:
    for row in csv.DictReader(handle, delimiter="\t"):
        name, cell = row["instance"], row["cell"]
        watts = [float(row[key]) for key in ("internal_w", "switching_w", "leakage_w", "total_w")]
        if cell in allowance:
            kind = "SRAM views"
            macros[cell] = macros.get(cell, 0) + 1
        elif name.startswith("clkbuf"):
            kind = "clock tree buffers"
        elif cell.startswith("ICG"):
            kind = "clock gates"
        elif cell.startswith(("DFF", "SDF", "DLL", "DHL", "DLH")):
            kind = "registers and latches"
        else:
            kind = "other cells"
        total = groups.setdefault(kind, [0.0] * 5)
        for index, value in enumerate(watts):
            total[index] += value * 1000
        total[4] += 1

library_mw = sum(total[3] for total in groups.values())
added_mw = sum(allowance[cell] * count for cell, count in macros.items())
print(f"sign-off {args.signoff}: {report['name']}, verdict {report['verdict']}, workload {figures['workload_ns']:.0f} ns")
print(f"power_mw {figures['power_mw']:.2f} = Liberty power of every instance {library_mw:.2f} "
      f"+ specification SRAM power {added_mw:.2f} (" +
      ", ".join(f"{count} x {allowance[cell]:g} mW {cell}" for cell, count in sorted(macros.items())) + ")")
print(f"{'kind':24} {'count':>7} {'internal':>9} {'switching':>9} {'leakage':>8} {'total':>8}  mW")
for kind, total in sorted(groups.items(), key=lambda item: -item[1][3]):
    if total[3] == 0:
        continue
    print(f"{kind:24} {total[4]:7.0f} {total[0]:9.2f} {total[1]:9.2f} {total[2]:8.3f} {total[3]:8.2f}")
logic = sum(total[3] for kind, total in groups.items() if kind != "SRAM views")
leakage = sum(total[2] for kind, total in groups.items() if kind != "SRAM views")
print(f"logic without the SRAM views {logic:.2f} mW (leakage {leakage:.3f} mW); "
      f"with the specification's SRAM power instead of the views' {logic + added_mw:.2f} mW")
print(f"sign-off categories: macro {figures['macro_power_mw']:.2f}, clock {figures['clock_power_mw']:.2f}, "
      f"sequential {figures['sequential_power_mw']:.2f}, combinational {figures['combinational_power_mw']:.2f}, "
      f"leakage {figures['leakage_power_mw']:.3f} mW")

# The two sums must meet the sign-off's own total, or the split above is not the sign-off's.
if abs(library_mw + added_mw - figures["power_mw"]) > 0.01 * figures["power_mw"]:
    sys.exit(f"FAIL the split gives {library_mw + added_mw:.2f} mW against power_mw {figures['power_mw']:.2f}")
print("report_handoff_power: PASS")
