import argparse
import filecmp
import json
import os
import re
import subprocess
import sys

parser = argparse.ArgumentParser()
parser.add_argument("--dir", required=True)
parser.add_argument("--design", required=True)
parser.add_argument("--def", dest="def_file", required=True)
parser.add_argument("--gds", required=True)
parser.add_argument("--constraints", nargs="+", required=True)
parser.add_argument("--corners", nargs="+", required=True)
parser.add_argument("--slow", default="ss")
parser.add_argument("--fast", default="ff")
parser.add_argument("--sta", default="sta")
args = parser.parse_args()

failures = []


def fail(message):
    failures.append(message)
    print(f"FAIL {message}")


def view(name):
    path = os.path.join(args.dir, name)
    if not os.path.isfile(path) or os.path.getsize(path) == 0:
        fail(f"{path}: missing or empty")
        return None
    return path


def expand(name, msb, lsb):
    if not msb:
        return [name]
    step = -1 if int(msb) > int(lsb) else 1
    return [f"{name}[{bit}]" for bit in range(int(msb), int(lsb) + step, step)]


# FILES
design = args.design
views = {kind: view(f"{design}.{kind}") for kind in ("gds", "lef", "v")}
for corner in args.corners:
    views[f"{corner}.lib"] = view(f"{design}_{corner}.lib")
    views[f"{corner}.spef"] = view(f"{design}_{corner}.spef")
for source in args.constraints:
    copy = view(os.path.basename(source))
    if copy and not filecmp.cmp(source, copy, shallow=False):
        fail(f"{copy}: differs from {source}")
if views["gds"] and not filecmp.cmp(args.gds, views["gds"], shallow=False):
    fail(f"{views['gds']}: differs from {args.gds}")

# NETLIST PORTS
ports = {}
if views["v"]:
    with open(views["v"]) as handle:
        text = handle.read()
    module = re.search(rf"^module\s+{design}\s*\((.*?)^endmodule", text, re.S | re.M)
    if not module:
        fail(f"{views['v']}: no module {design}")
    else:
        for direction, msb, lsb, names in re.findall(
                r"^\s*(input|output|inout)\s+(?:\[(\d+):(\d+)\]\s*)?([^;]+);", module.group(1), re.M):
            for name in names.replace(",", " ").split():
                for bit in expand(name, msb, lsb):
                    ports[bit] = direction
print(f"netlist: {len(ports)} ports")

# LAYOUT OUTLINE AND PINS
die = None
def_pins = set()
with open(args.def_file) as handle:
    in_pins = False
    for line in handle:
        if line.startswith("DIEAREA"):
            numbers = [int(value) for value in re.findall(r"-?\d+", line)]
            die = (numbers[2] - numbers[0], numbers[3] - numbers[1])
        elif line.startswith("UNITS DISTANCE MICRONS"):
            units = int(line.split()[3])
        elif line.startswith("PINS"):
            in_pins = True
        elif line.startswith("END PINS"):
            break
        elif in_pins and line.lstrip().startswith("- ") and not re.search(r"USE (POWER|GROUND)", line):
            def_pins.add(line.split()[1].replace("\\", ""))
if die is None:
    fail(f"{args.def_file}: no DIEAREA")
else:
    die = (die[0] / units, die[1] / units)
    print(f"layout: die {die[0]:.3f} x {die[1]:.3f} um, {len(def_pins)} signal pins")

# ABSTRACT
if views["lef"]:
    with open(views["lef"]) as handle:
        lef = handle.read()
    size = re.search(rf"MACRO\s+{design}\b.*?SIZE\s+([\d.]+)\s+BY\s+([\d.]+)", lef, re.S)
    lef_pins = {}
    for name, body in re.findall(r"^\s*PIN\s+(\S+)(.*?)^\s*END\s+\1\s*$", lef, re.S | re.M):
        use = re.search(r"USE\s+(\w+)", body)
        if use and use.group(1) in ("POWER", "GROUND"):
            continue
        direction = re.search(r"DIRECTION\s+(\w+)", body)
        lef_pins[name.replace("\\", "")] = direction.group(1).lower() if direction else None
        if "RECT" not in body and "POLYGON" not in body:
            fail(f"{views['lef']}: pin {name} has no shape")
    obstructions = re.search(r"^\s*OBS\b(.*?)^\s*END\s*$", lef, re.S | re.M)
    print(f"abstract: {len(lef_pins)} signal pins, size "
          f"{size.group(1) if size else '?'} x {size.group(2) if size else '?'} um, "
          f"{len(re.findall('LAYER', obstructions.group(1))) if obstructions else 0} obstruction layers")
    if not size:
        fail(f"{views['lef']}: no SIZE for MACRO {design}")
    elif die and (abs(float(size.group(1)) - die[0]) > 0.001 or abs(float(size.group(2)) - die[1]) > 0.001):
        fail(f"{views['lef']}: size {size.group(1)} x {size.group(2)} is not the die's {die[0]} x {die[1]}")
    if not obstructions or "LAYER" not in obstructions.group(1):
        fail(f"{views['lef']}: no obstructions")
    if len(lef_pins) != len(ports) or set(lef_pins) != set(ports):
        fail(f"{views['lef']}: {len(lef_pins)} signal pins against {len(ports)} netlist ports "
             f"(missing {sorted(set(ports) - set(lef_pins))[:5]}, extra {sorted(set(lef_pins) - set(ports))[:5]})")
    if set(def_pins) != set(ports):
        fail(f"{args.def_file}: {len(def_pins)} signal pins against {len(ports)} netlist ports")
    wrong = [name for name in set(lef_pins) & set(ports) if lef_pins[name] != ports[name]]
    if wrong:
        fail(f"{views['lef']}: direction differs from the netlist on {sorted(wrong)[:5]}")


# LIBERTY
def liberty_groups(text):
    text = re.sub(r"/\*.*?\*/", " ", text, flags=re.S).replace("\\\n", " ")
    tokens = re.findall(r'"[^"]*"|[{}();:,]|[^\s{}();:,"]+', text)
    root = {"type": "root", "args": [], "attrs": {}, "groups": []}
    stack = [root]
    index = 0
    while index < len(tokens):
        token = tokens[index]
        if token == "}":
            stack.pop()
            index += 1
        elif index + 1 < len(tokens) and tokens[index + 1] == ":":
            end = tokens.index(";", index)
            stack[-1]["attrs"][token] = " ".join(tokens[index + 2:end]).strip('"')
            index = end + 1
        elif index + 1 < len(tokens) and tokens[index + 1] == "(":
            close = tokens.index(")", index)
            values = [value.strip('"') for value in tokens[index + 2:close] if value != ","]
            if close + 1 < len(tokens) and tokens[close + 1] == "{":
                group = {"type": token, "args": values, "attrs": {}, "groups": []}
                stack[-1]["groups"].append(group)
                stack.append(group)
                index = close + 2
            else:
                stack[-1]["attrs"].setdefault(token, values)
                index = close + 2 if close + 1 < len(tokens) and tokens[close + 1] == ";" else close + 1
        else:
            index += 1
    return root


def liberty_pins(cell):
    for group in cell["groups"]:
        if group["type"] == "pin":
            yield group["args"][0], group
        elif group["type"] == "bus":
            for member in group["groups"]:
                if member["type"] == "pin":
                    yield member["args"][0], member


clocks = [clock["port"] for clock in json.load(open("design.json")).get("clocks", [])]
clock_to_output = {}
for corner in args.corners:
    path = views[f"{corner}.lib"]
    if not path:
        continue
    with open(path) as handle:
        library = liberty_groups(handle.read())["groups"]
    cell = next((group for top in library for group in top["groups"]
                 if group["type"] == "cell" and group["args"] == [design]), None)
    if cell is None:
        fail(f"{path}: no cell {design}")
        continue
    pins = dict(liberty_pins(cell))
    missing = sorted(set(ports) - set(pins))
    wrong = [name for name in set(ports) & set(pins) if pins[name]["attrs"].get("direction") != ports[name]]
    if missing or wrong:
        fail(f"{path}: {len(missing)} ports missing ({missing[:5]}), {len(wrong)} with another direction ({sorted(wrong)[:5]})")
    for clock in clocks:
        if pins.get(clock, {"attrs": {}})["attrs"].get("clock") != "true":
            fail(f"{path}: {clock} is not a clock pin")
    # The model keeps early times in the arcs with an sdf_cond.
    late, early = {}, {}
    for name, pin in pins.items():
        for timing in pin["groups"]:
            attributes = timing["attrs"]
            if (timing["type"] == "timing" and attributes.get("related_pin") == clocks[0]
                    and attributes.get("timing_type") == "rising_edge"):
                table = next((group for group in timing["groups"] if group["type"] == "cell_rise"), None)
                if table:
                    side = early if "sdf_cond" in attributes else late
                    side[name] = float(table["attrs"]["values"][0].split(",")[0])
    if not late:
        fail(f"{path}: no clock-to-output arc from {clocks[0]}")
        continue
    clock_to_output[corner] = late
    worst = max(late, key=late.get)
    print(f"{corner}: {len(pins)} pins, clock-to-output from {clocks[0]} over {len(late)} outputs "
          f"{min(late.values()):.1f} to {late[worst]:.1f} ps ({worst}), earliest {min(early.values(), default=0):.1f}, "
          f"{library[0]['attrs'].get('time_unit', '?')} units, least slew and load")

if args.slow not in clock_to_output or args.fast not in clock_to_output:
    fail(f"no clock-to-output to compare between {args.slow} and {args.fast}")
else:
    slow, fast = clock_to_output[args.slow], clock_to_output[args.fast]
    slower = [name for name in fast if name in slow and fast[name] >= slow[name]]
    if slower or set(fast) != set(slow):
        fail(f"{args.fast} clock-to-output not below {args.slow} on {sorted(slower)[:5]}")

# LIBERTY IN STA
libraries = [views[f"{corner}.lib"] for corner in args.corners if views[f"{corner}.lib"]]
if libraries:
    script = "".join(f'if {{[catch {{read_liberty {path}}} message]}} {{puts "UNREAD {path} $message"}} '
                     f'else {{puts "READ {path}"}}\n' for path in libraries)
    try:
        result = subprocess.run([args.sta, "-no_splash", "-exit"], input=script, capture_output=True, text=True, timeout=300)
        output = result.stdout + result.stderr
    except (OSError, subprocess.TimeoutExpired) as error:
        output = f"UNREAD sta: {error}"
    for line in output.splitlines():
        if line.startswith(("UNREAD", "Error")):
            fail(f"sta: {line}")
    for path in libraries:
        if f"READ {path}" not in output.splitlines():
            fail(f"sta: {path} not read")
    warnings = [line for line in output.splitlines() if line.startswith("Warning")]
    print(f"sta: read {len(libraries)} libraries, {len(warnings)} warnings")
    for line in warnings[:5]:
        print(f"  {line}")

# PARASITICS
# The kit has one set of extraction rules, so every corner's nets carry the same total capacitance.
totals = {}
for corner in args.corners:
    path = views[f"{corner}.spef"]
    if not path:
        continue
    with open(path) as handle:
        head = handle.read(4096)
        handle.seek(0)
        totals[corner] = {line.split()[1]: float(line.split()[2]) for line in handle if line.startswith("*D_NET")}
    if not re.search(rf'^\*DESIGN\s+"?{design}"?', head, re.M) or not totals[corner]:
        fail(f"{path}: no *DESIGN {design} or no nets")
    unit = re.search(r"^\*C_UNIT\s+(.*)$", head, re.M)
    print(f"{corner}: {len(totals[corner])} nets, {sum(totals[corner].values()):.4f} x {unit.group(1) if unit else '?'} in all")
for corner, nets in totals.items():
    first = next(iter(totals.values()))
    apart = [name for name in first if abs(first[name] - nets.get(name, -1.0)) > 1e-4 * max(first[name], 1e-6)]
    if apart or set(nets) != set(first):
        fail(f"{views[f'{corner}.spef']}: {len(apart)} nets differ in total capacitance, {len(set(nets) ^ set(first))} in name")

print(f"check_handoff: {'FAIL, ' + str(len(failures)) + ' problems' if failures else 'pass'}")
sys.exit(1 if failures else 0)
