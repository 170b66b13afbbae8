#!/usr/bin/env python3
"""Mutated copies of a release's sources, their eqcheck jobs and verdicts, for make mutant-proofs."""
import argparse
import json
import os
import re
import shutil
import sys

import yaml

parser = argparse.ArgumentParser()
parser.add_argument("step", choices=["names", "tops", "apply", "files", "job", "verdict"])
parser.add_argument("--list", required=True)
parser.add_argument("--name")
parser.add_argument("--top")
parser.add_argument("--release", action="append", default=[], help="RELEASE=design description, once a release")
parser.add_argument("--out")
parser.add_argument("--template")
parser.add_argument("--liberty", nargs="*", default=[])
parser.add_argument("--hints")
parser.add_argument("--threads", type=int, default=3)
parser.add_argument("--budget", type=int, default=1200)
parser.add_argument("--status")
parser.add_argument("--side", choices=["golden", "mutant"])
args = parser.parse_args()

with open(args.list) as handle:
    mutants = yaml.safe_load(handle)


def fail(message):
    label = f"{args.name} {args.top}" if args.top else args.name
    print(f"FAIL {label}: {message}")
    sys.exit(1)


if args.step == "names":
    print(" ".join(mutant["name"] for mutant in mutants))
    sys.exit(0)

mutant = next((item for item in mutants if item["name"] == args.name), None)
if mutant is None:
    fail(f"not in {args.list}")
releases = dict(item.split("=", 1) for item in args.release)
if mutant["release"] not in releases:
    fail(f"no design description for release {mutant['release']}")
design_path = releases[mutant["release"]]
with open(design_path) as handle:
    design = json.load(handle)

# The whole design comes first, unless the entry is a unit's own claim (whole_design: false), then the units of
# the list. A unit with an environment is proved inside a wrapper of that name, written by the apply step.
proofs = [{"top": design["top"], "clocks": [clock["port"] for clock in design["clocks"]],
           "reset": {item["port"]: 0 if item["active"] == "low" else 1
                     for item in [design["reset"]] + (design.get("more_resets") or [])},
           "hold": {"scan_en": 0}}] if mutant.get("whole_design", True) else []
proofs += mutant.get("proofs") or []
for proof in proofs:
    proof["name"] = f"{proof['top']}_env" if proof.get("environment") else proof["top"]

if args.step == "tops":
    print(" ".join(proof["name"] for proof in proofs))
    sys.exit(0)


# ENVIRONMENT WRAPPER
# The wrapper has the unit's own ports. Inputs and outputs that the environment names are cut from the ports
# and reach the wrapper's logic as NAME_unit, so the assumption shapes the inputs and the outputs are seen
# only where their consumers take them. Everything else is connected straight through.
def unit_header(files, top):
    for path in files:
        with open(path) as handle:
            text = handle.read()
        found = re.search(rf"^module\s+{top}\b(.*?)\);", text, re.S | re.M)
        if found:
            return found.group(1)
    fail(f"module {top} is not found in the release's sources")


def write_environment(proof, files, target):
    header = unit_header(files, proof["top"])
    parameters = re.search(r"#\s*\((.*?)\)\s*\(", header, re.S)
    ports = header[parameters.end():] if parameters else header[header.index("(") + 1:]
    environment = proof["environment"]
    cut = set(environment.get("inputs") or []) | set(environment.get("outputs") or [])
    declarations, connections, internal = [], [], []
    for line in ports.splitlines():
        line = re.sub(r"//.*", "", line).strip().rstrip(",")
        words = re.match(r"(input|output)\s+(.*?)\s*(\w+)$", line)
        if not words:
            continue
        direction, kind, port = words.groups()
        declarations.append(f"  {direction} {kind} {port}")
        if port in cut:
            internal.append(f"  {kind} {port}_unit;")
            connections.append(f"    .{port}({port}_unit)")
        else:
            connections.append(f"    .{port}({port})")
    missing = cut - {connection.split("(")[0].strip(" .") for connection in connections}
    if missing:
        fail(f"{proof['top']} has no port {', '.join(sorted(missing))}")
    names = [re.match(r"\s*parameter\s+\w+\s+(\w+)", item).group(1)
             for item in parameters.group(1).split(",")] if parameters else []
    lines = [f"// {proof['top']} under the assumption: {environment['assumption']}",
             f"module {proof['name']}" + (f" #({parameters.group(1).strip()})" if parameters else "") + " (",
             ",\n".join(declarations), ");", ""] + internal + [""]
    lines.append(f"  {proof['top']}" + (" #(" + ", ".join(f".{name}({name})" for name in names) + ")" if names else "")
                 + " u_unit (")
    logic = [f"  {line}" if line else "" for line in environment["logic"].rstrip().splitlines()]
    lines += [",\n".join(connections), "  );", ""] + logic + ["", "endmodule", ""]
    with open(target, "w") as handle:
        handle.write("\n".join(lines))

# MUTATED COPY
# An edit that does not match exactly once stops here, so a changed source is never proved as a copy
# that no longer holds the mutant.
if args.step == "apply":
    root = os.path.dirname(design_path)
    source = os.path.join(args.out, "src")
    shutil.rmtree(source, ignore_errors=True)
    golden = []
    copied = []
    for path in design["files"]:
        inside = os.path.relpath(path, root) if root else path
        target = os.path.join(source, inside)
        os.makedirs(os.path.dirname(target), exist_ok=True)
        shutil.copyfile(path, target)
        golden.append(path)
        copied.append(target)
    for edit in mutant["edits"]:
        target = os.path.join(source, edit["file"])
        if target not in copied:
            fail(f"{edit['file']} is not a source of release {mutant['release']}")
        with open(target) as handle:
            text = handle.read()
        count = text.count(edit["find"])
        if count != 1:
            fail(f"{edit['file']}: the text to change is found {count} times, not once: {edit['find']!r}")
        with open(target, "w") as handle:
            handle.write(text.replace(edit["find"], edit["replace"]))
    with open(os.path.join(args.out, "golden.txt"), "w") as handle:
        handle.write(" ".join(golden) + "\n")
    with open(os.path.join(args.out, "mutant.txt"), "w") as handle:
        handle.write(" ".join(copied) + "\n")
    for proof in proofs:
        if proof.get("environment"):
            write_environment(proof, golden, os.path.join(args.out, f"{proof['name']}.sv"))
    print(f"{args.name}: release {mutant['release']}, {len(mutant['edits'])} edits in {source}")
    sys.exit(0)

proof = next((item for item in proofs if item["name"] == args.top), None)
if proof is None:
    fail(f"no proof on {args.top}")

# FILES
# Both sides of a wrapped unit read the same wrapper, written from the unmutated unit's ports.
if args.step == "files":
    with open(os.path.join(args.out, f"{args.side}.txt")) as handle:
        files = handle.read().split()
    if proof.get("environment"):
        files.append(os.path.join(args.out, f"{proof['name']}.sv"))
    print(" ".join(files))
    sys.exit(0)

# HINTS
# A hint may name a register of the netlist side by its source name (B:u_unit.keep_all_q). Synthesis numbers the
# flip-flop's output net anew in every run and may keep the complement there, so the copy that eqcheck reads
# names that net, inverted where the register table (ladder.txt) says so. A B: name that is neither a net of the
# netlist nor a kept single-bit register stops the job, since eqcheck would drop the hints and go on without them.
def netlist_names(path):
    with open(path) as handle:
        text = handle.read()
    nets = set()
    for found in re.finditer(r"^\s*(?:wire|input|output)\s+(?:\[[^\]]*\]\s*)?(\\\S+|\w+)", text, re.M):
        nets.add(found.group(1).lstrip("\\"))
    pins = {}
    for found in re.finditer(r"^\s*\w+\s+(\\\S+|\w+)\s*\((.*?)\);", text, re.M | re.S):
        pins[found.group(1).lstrip("\\")] = dict(re.findall(r"\.(\w+)\(\s*(\\\S+\s|[^()\s]+)\s*\)", found.group(2)))
    return nets, pins


def register_table(stages):
    table = {}
    with open(os.path.join(stages, "ladder.txt")) as handle:
        for line in handle:
            columns = line.rstrip("\n").split("\t")
            if len(columns) == 6 and not line.startswith(("#", "stage")):
                table[columns[0]] = columns[1:5]
    return table


def write_hints(source, target, nets, pins, table):
    def resolve(found):
        name = found.group(1)
        if name in nets or name.split("[")[0] in nets:
            return found.group(0)
        if name not in table or table[name][0] != "kept":
            fail(f"{source}: B:{name} names neither a net of the netlist nor a kept register")
        _, instance, pin, polarity = table[name]
        net = pins.get(instance, {}).get(pin)
        if net is None:
            fail(f"{source}: register {name} is kept as {instance}, which has no pin {pin} in the netlist")
        net = net.strip().lstrip("\\")
        return f"~B:{net}" if polarity == "inverted" else f"B:{net}"

    with open(source) as handle:
        text = handle.read()
    with open(target, "w") as handle:
        handle.write(re.sub(r"\bB:([A-Za-z_][\w.$]*(?:\[\d+(?::\d+)?\])?)", resolve, text))


# JOB
if args.step == "job":
    def as_map(values):
        return ", ".join(f"{port}: {value}" for port, value in (values or {}).items())

    hints = [os.path.realpath(args.hints)]
    if proof.get("hints"):
        nets, pins = netlist_names(os.path.join(args.out, "in", "net.v"))
        table = register_table(args.hints)
        for path in proof["hints"]:
            target = os.path.join(args.out, "in", os.path.basename(path))
            write_hints(path, target, nets, pins, table)
            hints.append(os.path.realpath(target))

    fields = {"TOP": args.top, "LIBERTY": ", ".join(f"'{os.path.realpath(path)}'" for path in args.liberty),
              "CLOCKS": ", ".join(f"'{clock}'" for clock in proof["clocks"]), "RESET": as_map(proof["reset"]),
              "RESET_CYCLES": str(proof.get("reset_cycles", 4)), "CONSTANTS": as_map(proof.get("hold")),
              "HINTS": ", ".join(f"'{path}'" for path in hints),
              "THREADS": str(args.threads),
              "BUDGET": str(args.budget)}
    with open(args.template) as handle:
        job = handle.read()
    for key, value in fields.items():
        job = job.replace(f"@{key}@", value)
    with open(os.path.join(args.out, "job.yaml"), "w") as handle:
        handle.write(job)
    sys.exit(0)

# VERDICT
def read_trace(path):
    """Values by scope and name, one a frame, from eqcheck's VCD of a difference."""
    codes, values, scope, frame, current = {}, {}, None, -1, {}
    with open(path) as handle:
        for line in handle:
            words = line.split()
            if not words:
                continue
            if words[0] == "$scope":
                scope = words[2]
            elif words[0] == "$var":
                codes.setdefault(words[3], []).append((scope, words[4]))
            elif words[0].startswith("#"):
                if frame >= 0:
                    for key, value in current.items():
                        values.setdefault(key, []).append(value)
                frame += 1
            elif words[0][0] in "01xz" and len(words) == 1:
                for key in codes.get(words[0][1:], []):
                    current[key] = words[0][0]
    for key, value in current.items():
        values.setdefault(key, []).append(value)
    return values


# The witness lists the one-bit inputs frame by frame from the reset, from the trace of the difference,
# which also holds the outputs of both designs. Any other end, an undecided proof included, fails.
label = f"{args.name} {args.top}"
try:
    with open(os.path.join(args.out, "report.json")) as handle:
        report = json.load(handle)
except (OSError, ValueError) as error:
    fail(f"no report ({error}), exit {args.status}")
verdict = report.get("verdict")
wall = report.get("resources", {}).get("wall_s")
timing = f"{wall:.0f} s" if isinstance(wall, (int, float)) else "no time reported"
if args.status == "0" and verdict == "EQUIVALENT":
    condition = " under its assumption" if proof.get("environment") else ""
    print(f"PASS {label}: equivalent from the reset{condition}, {timing}")
    sys.exit(0)
differences = report.get("comparison", {}).get("differences", [])
if args.status == "1" and verdict == "NOT-EQUIVALENT" and differences:
    first = differences[0]
    trace = os.path.join(args.out, "trace.vcd")
    frame = int(first.get("frames") or 0)
    ports = {}
    with open(os.path.join(args.out, "in", "ref.v")) as handle:
        for line in handle:
            words = line.replace(";", " ").split()
            if words and words[0] in ("input", "output"):
                ports[words[-1]] = words[0]
    with open(os.path.join(args.out, "witness.txt"), "w") as handle:
        handle.write(f"{label}: {first.get('candidate')} differs in frame {frame}\n\n")
        if os.path.exists(trace):
            values = read_trace(trace)
            width = max(len(row) for row in values.values())
            handle.write(f"{'frame':24} " + "".join(str(index % 10) for index in range(width)) + "\n")
            for (scope, name), row in sorted(values.items()):
                if scope == "golden" and ports.get(name.split("[")[0]) == "input" and "[" not in name:
                    handle.write(f"{name:24} {''.join(row)}\n")
        else:
            handle.write("no trace was written\n")
    print(f"FAIL {label}: differs at {first.get('candidate')} in frame {first.get('frames')}, {timing}, "
          f"witness in {args.out}/witness.txt")
    sys.exit(1)
print(f"FAIL {label}: {verdict}, exit {args.status}, {timing}: {report.get('why', '')}")
sys.exit(1)
