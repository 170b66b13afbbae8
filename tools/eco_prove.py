#!/usr/bin/env python3
"""ECO proof hook (eqcheck): two gate-level netlists of the same top, for the ECO's patch.

Prints EQUIVALENT, or DIFFERENT with one witness as 'name value' lines, or FAILED with the reason. Only exit 0
with EQUIVALENT is a proof.
"""
import argparse
import json
import os
import re
import shutil
import subprocess
import sys

parser = argparse.ArgumentParser()
parser.add_argument("--golden", required=True)
parser.add_argument("--candidate", required=True)
parser.add_argument("--work", required=True)
parser.add_argument("--lib", nargs="+", required=True)
parser.add_argument("--top", default="chest")
parser.add_argument("--clocks", nargs="*", default=[])
parser.add_argument("--scan-out", help="scan output port, taken off both netlists")
parser.add_argument("--hold", nargs="*", default=[], help="inputs held at 0")
parser.add_argument("--threads", type=int, default=4)
parser.add_argument("--budget", type=int, default=900)
args = parser.parse_args()

# eqcheck refuses a path through a link and inputs in its working folder.
work = os.path.realpath(args.work)
shutil.rmtree(work, ignore_errors=True)
os.makedirs(os.path.join(work, "in"))


def without_scan_out(source, target):
    with open(source) as handle:
        text = handle.read()
    if not args.scan_out:
        with open(target, "w") as handle:
            handle.write(text)
        return
    port = re.escape(args.scan_out)
    text = re.sub(r",\s*" + port + r"\b(?=\s*[,)])", "", text, count=1)
    text, count = re.subn(r"^(\s*)output(\s+\[\d+:\d+\])?\s+" + port + r";", r"\1wire\2 " + args.scan_out + ";",
                          text, count=1, flags=re.M)
    if count != 1:
        sys.exit(f"FAILED no {args.scan_out} output in {source}")
    with open(target, "w") as handle:
        handle.write(text)


without_scan_out(args.golden, os.path.join(work, "in", "golden.v"))
without_scan_out(args.candidate, os.path.join(work, "in", "candidate.v"))
libraries = ", ".join(f"'{os.path.realpath(path)}'" for path in args.lib)
clocks = ", ".join(f"'{clock}'" for clock in args.clocks)
held = ", ".join(f"{name}: 0" for name in args.hold)
with open(os.path.join(work, "job.yaml"), "w") as job:
    job.write(f"""input_paths:
  - ['in/golden.v']
  - ['in/candidate.v']
verilog_design1_top: '{args.top}'
verilog_design2_top: '{args.top}'
liberty_files: [{libraries}]
mode: replace
coarse_cells: true
clock: [{clocks}]
control_rule: off
constants: {{{held}}}
threads: {args.threads}
budget_wall_s: {args.budget}
report_json: report.json
log_file: eqcheck.log
""")
with open(os.path.join(work, "run.log"), "w") as log:
    status = subprocess.run(["eqcheck", "--config", "job.yaml"], cwd=work, stdout=log, stderr=subprocess.STDOUT).returncode
try:
    with open(os.path.join(work, "report.json")) as handle:
        report = json.load(handle)
except (OSError, ValueError) as error:
    sys.exit(f"FAILED no report ({error}), exit {status}")
verdict = report.get("verdict")
if status == 0 and verdict == "EQUIVALENT":
    print("EQUIVALENT")
    sys.exit(0)
differences = report.get("comparison", {}).get("differences", [])
if status == 1 and verdict == "NOT-EQUIVALENT" and differences and differences[0].get("witness"):
    print(f"DIFFERENT {differences[0].get('candidate')}")
    for name, value in differences[0]["witness"].items():
        if not name.startswith("$"):
            print(f"{name} {value}")
    sys.exit(1)
print(f"FAILED verdict {verdict}, exit {status}: {report.get('why', '')}")
sys.exit(2)
