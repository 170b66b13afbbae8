import argparse
import os
import re
import sys

parser = argparse.ArgumentParser()
parser.add_argument("--sdc", required=True)
parser.add_argument("--references", required=True)
parser.add_argument("--mode", required=True)
parser.add_argument("--corner", required=True)
parser.add_argument("--layout", required=True)
parser.add_argument("--out", required=True)
args = parser.parse_args()

references = {}
with open(args.references) as handle:
    for line in handle:
        kind, clock, pin, early, late = line.rstrip("\n").split("\t")
        references[clock] = (pin, float(early), float(late))


# Numeric variables that the constraints set, such as a grade's period, by name.
variables = {}


def written_in(text):
    return re.sub(r"\$(\w+)", lambda match: variables.get(match.group(1), match.group(0)), text)


def value(text):
    match = re.fullmatch(r"\[expr \{([0-9.+\-*/ ()]+)\}\]|([0-9.+-]+)", written_in(text))
    if not match:
        sys.exit(f"{args.sdc}: can't resolve the delay {text}")
    return float(eval(match.group(1) or match.group(2), {"__builtins__": {}}))


def number(figure):
    return f"{figure:.1f}".rstrip("0").rstrip(".")


# The comment on a figure taken from a variable shows the arithmetic; a plain figure shows its value.
def arithmetic(text):
    if written_in(text) == text:
        return number(value(text))
    return re.sub(r"^\[expr \{(.*)\}\]$", r"\1", written_in(text))


def plain(line):
    if line.lstrip().startswith("#") or not any(name in variables for name in re.findall(r"\$(\w+)", line)):
        return line
    notes = []

    def expression(match):
        if "$" not in match.group(1):
            return match.group(0)
        notes.append(f"{match.group(1).replace('$', '')} = {written_in(match.group(1))}")
        return number(value(match.group(0)))

    line = re.sub(r"\[expr \{([^}]*)\}\]", expression, line)
    notes += [f"{name} {variables[name]}" for name in dict.fromkeys(re.findall(r"\$(\w+)", line)) if name in variables]
    return written_in(line) + " ;# " + ", ".join(notes)


def output_clock(names):
    for ports, clock, late in outputs:
        listed = port_sets.get(ports) or re.findall(r"[\w\[\]*]+", ports.replace("get_ports", ""))
        patterns = [re.compile(re.escape(item).replace(r"\*", ".*") + "$") for item in listed]
        if all(any(item.match(name) for item in patterns) for name in names):
            return clock, late
    sys.exit(f"{args.sdc}: no output delay covers {names}")


# CONSTRAINTS WITH THE CROSSINGS IN LINE
lines = []
with open(args.sdc) as handle:
    for line in handle:
        included = re.fullmatch(r"\s*source\s+(constraints/\S+)\s*", line)
        if included:
            with open(included.group(1)) as part:
                lines.extend(part.read().splitlines())
        else:
            lines.append(line.rstrip("\n"))

# REFERENCE PIN RESOLVED
# The sign-off's timer starts an input's delay from the reference pin's clock arrival, late for -max and early for
# -min, and ends an output's there too, so the pin's arrivals go into the plain delays.
clock_of = {}
port_sets = {}
outputs = []
out = [f"# Written by 'make handoff' (scripts/write_handoff_sdc.py) from {args.sdc}, {args.mode} mode, "
       f"corner {args.corner.upper()}, layout {args.layout}."]
for line in lines:
    if re.fullmatch(r"\s*source\s+/\S*sdc\.tcl\s*", line):
        continue
    setting = re.fullmatch(r"(\s*)set\s+(\w+)\s+([0-9.]+)\s*(?:;\s*#\s*(.*))?", line)
    if setting:
        indent, name, figure, note = setting.groups()
        variables[name] = figure
        out.append(f"{indent}# {name} is {figure}{f' ({note.strip()})' if note else ''}, written in below as a plain figure.")
        continue
    helper = re.fullmatch(r"(\s*)set\s+(\w+)\s+\[at_mean_arrival\s+(\w+)\]\s*", line)
    if helper:
        indent, name, clock = helper.groups()
        if clock not in references:
            sys.exit(f"{args.references}: no reference pin for {clock}")
        pin, early, late = references[clock]
        clock_of[name] = clock
        out.append(f"{indent}# Port delays on {clock} are counted from the clock edge at the port. Each is the outside budget plus")
        out.append(f"{indent}# or minus the clock's arrival at {args.corner.upper()} at {pin},")
        out.append(f"{indent}# the register nearest the mean arrival: {number(late)} ps late (-max) and {number(early)} ps early (-min).")
        continue
    delay = re.fullmatch(r"(\s*)set_(input|output)_delay\s+\{\*\}\$(\w+)\s+-(max|min)\s+(\[expr \{[^}]*\}\]|\S+)\s+(.*)", line)
    if delay:
        indent, kind, name, side, text, rest = delay.groups()
        if name not in clock_of:
            sys.exit(f"{args.sdc}: {name} is not set by at_mean_arrival above its use")
        clock = clock_of[name]
        pin, early, late = references[clock]
        arrival = late if side == "max" else early
        outside = value(text)
        total = outside + arrival if kind == "input" else outside - arrival
        sign = "+" if kind == "input" else "-"
        out.append(f"{indent}set_{kind}_delay -clock {clock} -{side} {total:.1f} {rest} ;# {arithmetic(text)} {sign} {number(arrival)}")
        if kind == "output" and side == "max":
            outputs.append((rest.strip(), clock, late))
        continue
    bound = re.fullmatch(r"(\s*)set_max_delay\s+(\[expr \{[^}]*\}\]|\S+)\s+-ignore_clock_latency\s+(-from \[get_ports .*)", line)
    if bound and outputs:
        # A bound that ignores clock latency counts an output's whole outside budget, as the reference pin's arrival
        # was not added to it at sign-off. The plain output delays hold that arrival, so the bound to each output
        # shrinks by it.
        indent, text, rest = bound.groups()
        limit = value(text)
        out.append(f"{indent}# The bound ignored the reference pin's arrival at sign-off, which the plain output delays now hold,")
        out.append(f"{indent}# so it is cut by that arrival on the way to each output.")
        target = re.search(r"-to\s+\[get_ports\s+\{?([^}\]]*)\}?\]", rest)
        if target:
            clock, late = output_clock(target.group(1).split())
            out.append(f"{indent}set_max_delay {limit - late:.1f} -ignore_clock_latency {rest} ;# {arithmetic(text)} - {number(late)}")
        else:
            out.append(plain(line))
            for ports, clock, late in outputs:
                out.append(f"{indent}set_max_delay {limit - late:.1f} -ignore_clock_latency {rest} -to {ports} "
                           f";# {arithmetic(text)} - {number(late)}")
        continue
    defined = re.fullmatch(r"\s*set\s+(\w+)\s+\[get_ports\s+\{([^}]*)\}\]\s*", line)
    if defined:
        port_sets["$" + defined.group(1)] = defined.group(2).split()
    out.append(plain(line))
    if re.match(r"set_clock_uncertainty\s+-hold", line):
        out.append("# Clocks are propagated through the block's tree.")
        out.append("set_propagated_clock [all_clocks]")

text = "\n".join(out) + "\n"
left = [word for word in ("at_mean_arrival", "mean_clock_arrival", "{*}$", "/opt/", "source ") if word in text]

# Every variable still used must be one that the file itself sets, and every expression must be gone.
commands = "\n".join(line.split(";#")[0] for line in out if not line.lstrip().startswith("#"))
defined_here = set(re.findall(r"^\s*set\s+(\w+)\s", commands, re.M))
left += sorted({f"${name}" for name in re.findall(r"\$(\w+)", commands) if name not in defined_here})
left += ["[expr"] if "[expr" in commands else []
if left or "set_propagated_clock" not in text:
    sys.exit(f"{args.sdc}: unresolved after the rewrite: {left or 'no set_propagated_clock'}")
os.makedirs(os.path.dirname(args.out) or ".", exist_ok=True)
with open(args.out + ".tmp", "w") as handle:
    handle.write(text)
os.replace(args.out + ".tmp", args.out)
print(f"{args.out}: " + ", ".join(f"{clock} from {pin} ({number(early)} to {number(late)} ps)"
                                  for clock, (pin, early, late) in references.items()))
