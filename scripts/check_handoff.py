import argparse
import filecmp
import json
import os
import re
import subprocess
import sys

from handoff_liberty import liberty_groups, liberty_pins

parser = argparse.ArgumentParser()
parser.add_argument("--dir", required=True)
parser.add_argument("--design", required=True)
parser.add_argument("--def", dest="def_file", required=True)
parser.add_argument("--gds", required=True)
parser.add_argument("--sdc", nargs="+", required=True, help="the stand-alone constraints in --dir")
parser.add_argument("--interface", required=True, help="the interface document with the frozen pin order")
parser.add_argument("--pin-order", default="Pin order", help="the title of its section for this layout")
parser.add_argument("--settings", nargs="+", required=True, help="layout settings, a later file overriding")
parser.add_argument("--platform", default=os.path.expandvars("$FLOW_HOME/platforms/asap7"))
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
for name in args.sdc:
    path = view(name)
    if path:
        with open(path) as handle:
            text = handle.read()
        left = [word for word in ("at_mean_arrival", "mean_clock_arrival", "/opt/", "source ") if word in text]
        if left:
            fail(f"{path}: still needs the sign-off helper or another file ({', '.join(left)})")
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


# FROZEN PIN ORDER
# The interface document's table gives each edge its ports in order, bus bits from 0 up; its text gives the pitch
# and the layers. The abstract's pins must stand exactly so.
def settings_value(name):
    value = None
    for path in args.settings:
        with open(path) as handle:
            match = re.search(rf"^set\s+{name}\s+(\S+)", handle.read(), re.M)
        if match:
            value = match.group(1)
    if value is None:
        fail(f"{' '.join(args.settings)}: no {name}")
    return value


def interface_order():
    with open(args.interface) as handle:
        text = handle.read()
    section = re.search(rf"^{re.escape(args.pin_order)}\n-+\n(.*?)(?=^\S[^\n]*\n[=-]+\n)", text, re.S | re.M)
    if not section:
        fail(f"{args.interface}: no section {args.pin_order}")
        return None
    body = section.group(1)
    prose = " ".join(body.split())
    pitch = re.search(r"pitch of ([\d.]+) um", prose)
    layers = re.search(r"west and east pins on (M\d+) and south pins on (M\d+)", prose)
    rows = re.findall(r"^   \* - (west|east|north|south)\n     - (.*?)\n     - (.*?)\n(?=   \* |\Z|\n)", body, re.S | re.M)
    if not pitch or not layers or not rows:
        fail(f"{args.interface}: {args.pin_order} has no pitch, layers or table rows")
        return None
    edges = {}
    for edge, order, placement in rows:
        edges[edge] = {"names": re.findall(r"``(\w+)``", order), "placement": " ".join(placement.split())}
    return float(pitch.group(1)), {"west": layers.group(1), "east": layers.group(1), "south": layers.group(2)}, edges


order = interface_order() if views["lef"] else None
if order and die:
    pitch, layers, edges = order
    margin = float(settings_value("core_margin") or 0)
    halo = float(settings_value("macro_halo") or 0)
    core_height = die[1] - 2 * margin
    shapes = {}
    for name, body in re.findall(r"^\s*PIN\s+(\S+)(.*?)^\s*END\s+\1\s*$", lef, re.S | re.M):
        rect = re.search(r"LAYER\s+(\S+)\s*;\s*RECT\s+([\d.-]+)\s+([\d.-]+)\s+([\d.-]+)\s+([\d.-]+)", body)
        if rect:
            x0, y0, x1, y1 = (float(value) for value in rect.groups()[1:])
            shapes[name.replace("\\", "")] = (rect.group(1), (x0 + x1) / 2, (y0 + y1) / 2, (x0, y0), (x1, y1))
    listed = set()
    for edge, row in edges.items():
        bits = []
        for name in row["names"]:
            found = sorted((int(re.search(r"\[(\d+)\]$", port).group(1)), port) for port in ports
                           if port.startswith(name + "[") and re.fullmatch(rf"{name}\[\d+\]", port))
            bits.extend([port for _, port in found] if found else [name] if name in ports else [])
            if not found and name not in ports:
                fail(f"{args.interface}: {name} on the {edge} edge is no port of the netlist")
        listed.update(bits)
        missing = [bit for bit in bits if bit not in shapes]
        if missing:
            fail(f"{views['lef']}: no pin shape for {missing[:5]}")
            continue
        along = 1 if edge in ("west", "east") else 0
        sides = {"west": (0, 0.0), "east": (0, die[0]), "south": (1, 0.0), "north": (1, die[1])}
        axis, level = sides[edge]
        positions = [shapes[bit][1 + along] for bit in bits]
        wrong_edge = [bit for bit in bits if abs(shapes[bit][1 + axis] - level) > 0.5]
        wrong_layer = [bit for bit in bits if shapes[bit][0] != layers.get(edge)]
        if wrong_edge or wrong_layer:
            fail(f"{views['lef']}: {edge} pins off the edge {wrong_edge[:5]} or off {layers.get(edge)} {wrong_layer[:5]}")
        descending = "north to south" in row["placement"]
        steps = [(first - second) if descending else (second - first) for first, second in zip(positions, positions[1:])]
        out_of_order = [bits[index + 1] for index, step in enumerate(steps) if abs(step - pitch) > 0.0015]
        if out_of_order:
            fail(f"{views['lef']}: {edge} edge breaks the order or the {pitch} um pitch at {out_of_order[:5]}")
        middle = (positions[0] + positions[-1]) / 2
        if "middle of the core" in row["placement"]:
            target = margin + core_height / 2
        elif "quarter of the core" in row["placement"]:
            target = margin + core_height / 4
        else:
            target = None
        if target is not None and abs(middle - target) > pitch:
            fail(f"{views['lef']}: {edge} pins centred at {middle:.3f} um, not at {target:.3f} um")
        # A derivative's table gives the count, the first and last pin's lower edge and the range in die
        # coordinates.
        count = re.search(r"^(\d+) pins", row["placement"])
        if count and int(count.group(1)) != len(bits):
            fail(f"{views['lef']}: {edge} edge has {len(bits)} pins, the table {count.group(1)}")
        lows = [shapes[bit][3][along] for bit in bits]
        highs = [shapes[bit][4][along] for bit in bits]
        ends = re.search(r"from [xy] = ([\d.]+) um to ([\d.]+) um", row["placement"])
        if ends:
            first, last = float(ends.group(1)), float(ends.group(2))
            if abs(lows[0] - first) > 0.0015 or abs(lows[-1] - last) > 0.0015:
                fail(f"{views['lef']}: {edge} pins run from {lows[0]:.3f} to {lows[-1]:.3f} um, "
                     f"not from {first:.3f} to {last:.3f} um")
        bounds = re.search(r"range ([\d.]+) to ([\d.]+) um", row["placement"])
        if bounds:
            low, high = float(bounds.group(1)), float(bounds.group(2))
            outside = [bit for bit, start, end in zip(bits, lows, highs) if start < low or end > high]
            if outside:
                fail(f"{views['lef']}: {edge} pins outside {low} to {high} um {outside[:5]}")
        if count is None and (ends or bounds):
            fail(f"{args.interface}: {edge} row gives positions without a pin count")
        anchor = re.search(r"starting two halos east of ``(\w+)``", row["placement"])
        if anchor:
            instance = None
            with open(args.def_file) as handle:
                for line in handle:
                    placed = re.match(rf"\s*-\s+u_{anchor.group(1)}\S*\s+(\S+)\s+\+\s+(?:FIXED|PLACED)\s+\(\s*(-?\d+)\s+(-?\d+)\s*\)\s+(\S+)", line)
                    # The macro itself, not the registers named after it.
                    if placed and os.path.isfile(os.path.join(args.platform, "lef", f"{placed.group(1)}.lef")):
                        instance = placed.groups()
                        break
            if not instance:
                fail(f"{args.def_file}: no placed instance of {anchor.group(1)}")
            else:
                master, x, y, facing = instance
                with open(os.path.join(args.platform, "lef", f"{master}.lef")) as handle:
                    size = re.search(r"SIZE\s+([\d.]+)\s+BY\s+([\d.]+)", handle.read())
                width = float(size.group(1 if facing in ("N", "S", "FN", "FS") else 2))
                start = int(x) / units + width + 2 * halo
                if abs(positions[0] - start) > pitch:
                    fail(f"{views['lef']}: south pins start at {positions[0]:.3f} um, not at {start:.3f} um")
        print(f"pin order {edge}: {len(bits)} pins on {layers.get(edge)}, {bits[0]} at {positions[0]:.3f} to "
              f"{bits[-1]} at {positions[-1]:.3f} um")
    unlisted = sorted(set(lef_pins) - listed)
    if unlisted:
        fail(f"{views['lef']}: pins outside the frozen order {unlisted[:5]}")


# LIBERTY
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
