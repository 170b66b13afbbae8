import argparse
import bisect
import json
import os
import re
import sys

from handoff_liberty import liberty_groups, liberty_pins

parser = argparse.ArgumentParser()
parser.add_argument("--dir", required=True, help="hand-off folder with DESIGN_CORNER.lib")
parser.add_argument("--design", required=True)
parser.add_argument("--corners", nargs="+", required=True)
parser.add_argument("--signoff", required=True, help="a sign-off run's output folder")
parser.add_argument("--sdc", required=True, help="stand-alone SDC pattern with {corner}, from the sign-off's parasitics")
parser.add_argument("--mode", default="func")
parser.add_argument("--records", required=True, help="port paths of the hand-off sessions, pattern with {corner}")
parser.add_argument("--macro", default=".u_macro/", help="names a pin on an SRAM")
parser.add_argument("--load", type=float, default=10.0, help="outside load on each output, fF")
parser.add_argument("--groups", nargs="+", default=["pilot_", "est_", "cfg_"])
parser.add_argument("--exclude", nargs="+", default=["cfg_clk", "cfg_rst_n"], help="clocks and resets, which have no port budget")
args = parser.parse_args()

failures = []


def fail(message):
    failures.append(message)
    print(f"FAIL {message}", file=sys.stderr)


def pattern(text):
    return re.compile("^" + re.escape(text).replace(r"\*", ".*") + "$")


# CONSTRAINTS
# The plain delays, period and uncertainty of each port, as the sign-off timed them (reference pin resolved on the
# sign-off's own parasitics).
def constraints(path):
    with open(path) as handle:
        text = handle.read()
    periods = {clock: float(period) for clock, period in
               re.findall(r"create_clock -name (\w+) -period ([\d.]+)", text)}
    setup = float(re.search(r"set_clock_uncertainty -setup ([\d.]+)", text).group(1))
    hold = float(re.search(r"set_clock_uncertainty -hold ([\d.]+)", text).group(1))
    sets = {name: body.split() for name, body in re.findall(r"^set (\w+) \[get_ports \{([^}]*)\}\]", text, re.M)}
    delays = []
    for kind, clock, side, value, target in re.findall(
            r"^set_(input|output)_delay -clock (\w+) -(max|min) (-?[\d.]+) (\$\w+|\[get_ports \{[^}]*\}\])", text, re.M):
        names = sets[target[1:]] if target.startswith("$") else target[len("[get_ports {"):-2].split()
        delays.append((kind, clock, side, float(value), [pattern(name) for name in names]))
    return periods, setup, hold, delays


def delay_of(delays, kind, side, port):
    for delay_kind, clock, delay_side, value, patterns in delays:
        if delay_kind == kind and delay_side == side and any(item.match(port) for item in patterns):
            return clock, value
    return None, None


# LIBERTY TABLES
def lookup(table, template, first=None, second=None):
    rows = [[float(value) for value in row.split(",")] for row in table["attrs"]["values"]]
    axes = [[float(value) for value in template["attrs"][key][0].split(",")]
            for key in ("index_1", "index_2") if key in template["attrs"]]

    def along(axis, values, at):
        if at is None or len(axis) == 1:
            return values[0]
        index = min(max(bisect.bisect_right(axis, at) - 1, 0), len(axis) - 2)
        share = (at - axis[index]) / (axis[index + 1] - axis[index])
        return values[index] + share * (values[index + 1] - values[index])

    if len(axes) == 1:
        return along(axes[0], rows[0], second if "capacitance" in template["attrs"]["variable_1"] else first)
    return along(axes[0], [along(axes[1], row, second) for row in rows], first)


def model(corner):
    path = os.path.join(args.dir, f"{args.design}_{corner}.lib")
    with open(path) as handle:
        library = liberty_groups(handle.read())["groups"][0]
    templates = {group["args"][0]: group for group in library["groups"] if group["type"] == "lu_table_template"}
    cell = next(group for group in library["groups"] if group["type"] == "cell" and group["args"] == [args.design])
    figures = {}
    for name, pin in liberty_pins(cell):
        load = float(pin["attrs"].get("capacitance", 0)) + args.load
        for timing in (group for group in pin["groups"] if group["type"] == "timing"):
            kind = timing["attrs"].get("timing_type")
            tables = {group["type"]: group for group in timing["groups"]}
            if kind in ("setup_rising", "hold_rising"):
                # Ideal clock and data transitions, as the model was written without driving cells.
                value = max(lookup(tables[edge], templates[tables[edge]["args"][0]], 0.0, 0.0)
                            for edge in ("rise_constraint", "fall_constraint") if edge in tables)
                figures[(name, kind.split("_")[0])] = value
            elif kind == "rising_edge":
                values = [lookup(tables[edge], templates[tables[edge]["args"][0]], 0.0, load)
                          for edge in ("cell_rise", "cell_fall") if edge in tables]
                side = "early" if "sdf_cond" in timing["attrs"] else "late"
                figures[(name, side)] = min(values) if side == "early" else max(values)
    return figures


# SIGN-OFF PORT SLACKS
def signoff_slacks(corner):
    path = os.path.join(args.signoff, "timing", args.mode, corner.upper(), "sta.tsv")
    worst = {}
    with open(path) as handle:
        for line in handle:
            if not line.startswith("slack\t"):
                continue
            _, side, role, at_port, slack, end, start = line.rstrip("\n").split("\t")
            port = end if at_port == "1" else start
            if at_port == "1" or not re.search(r"[/$]", start):
                key = (port, side)
                worst[key] = min(worst.get(key, float("inf")), float(slack) * 1000)
    return worst


def group_of(port):
    return re.sub(r"\[\d+\]$", "", port)


with open(os.path.join(args.signoff, "report.json")) as handle:
    report = json.load(handle)
tolerance = 0.02 * report["figures"]["period_ns"] * 1000
rows = []
for corner in args.corners:
    periods, setup_uncertainty, hold_uncertainty, delays = constraints(args.sdc.format(corner=corner))
    figures = model(corner)
    slacks = signoff_slacks(corner)
    directions = {name: kind for (name, kind) in figures}
    by_group = {}
    for (port, kind), value in figures.items():
        if not port.startswith(tuple(args.groups)) or port in args.exclude:
            continue
        if kind in ("setup", "hold"):
            side = "max" if kind == "setup" else "min"
            clock, delay = delay_of(delays, "input", side, port)
            slack = slacks.get((port, side))
            if clock is None or slack is None:
                equal = None
            elif kind == "setup":
                equal = periods[clock] - setup_uncertainty - delay - slack
            else:
                equal = delay - hold_uncertainty - slack
        else:
            side = "max" if kind == "late" else "min"
            clock, delay = delay_of(delays, "output", side, port)
            slack = slacks.get((port, side))
            if clock is None or slack is None:
                equal = None
            elif kind == "late":
                equal = periods[clock] - setup_uncertainty - delay - slack
            else:
                equal = hold_uncertainty - delay + slack
        entry = by_group.setdefault((group_of(port), kind), [])
        entry.append((value, equal, port))
    for (group, kind), entries in sorted(by_group.items()):
        # The worst bit: the largest requirement or delay, the smallest early clock-to-output.
        pick = min if kind == "early" else max
        value, equal, port = pick(entries)
        known = [entry for entry in entries if entry[1] is not None]
        signoff = pick(entry[1] for entry in known) if known else None
        rows.append((group, kind, corner, value, signoff, port))

# SRAM VIEWS
# A port figure rests on the SRAMs' typical-only views where one of its paths starts or ends at an SRAM pin.
on_macro = set()
for corner in args.corners:
    with open(args.records.format(corner=corner)) as handle:
        for line in handle:
            side, direction, start, end, slack = line.rstrip("\n").split("\t")
            if args.macro in start or args.macro in end:
                on_macro.add(group_of(start if direction == "from" else end))

words = {"setup": "setup", "hold": "hold", "late": "clock to output, max", "early": "clock to output, min"}
print(f"Liberty models in {args.dir} against sign-off {args.signoff} ({report['name']}, {report['verdict']}), "
      f"{args.mode} mode. Model at ideal clock and data transitions and {args.load:g} fF outside; sign-off from its "
      f"worst slack at the port. * over the tolerance of {tolerance:.1f} ps; (e) on an SRAM's typical-only view: "
      f"{', '.join(sorted(on_macro)) or 'none'}.")
print()
print(".. list-table::")
print("   :header-rows: 1")
print()
print("   * - port\n     - figure")
for corner in args.corners:
    print(f"     - {corner.upper()} model\n     - {corner.upper()} sign-off")
table = {}
for group, kind, corner, value, signoff, port in rows:
    table.setdefault((group, kind), {})[corner] = (value, signoff)
for (group, kind) in sorted(table, key=lambda key: (key[0], list(words).index(key[1]))):
    mark = " (e)" if group in on_macro else ""
    print(f"   * - ``{group}``{mark}\n     - {words[kind]}")
    for corner in args.corners:
        value, signoff = table[(group, kind)].get(corner, (None, None))
        over = signoff is not None and abs(value - signoff) > tolerance
        print(f"     - {value:.1f}{' *' if over else ''}\n     - {'no path' if signoff is None else f'{signoff:.1f}'}")
if not rows:
    fail("no port figures")
sys.exit(1 if failures else 0)
