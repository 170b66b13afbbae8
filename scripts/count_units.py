import argparse
import os
import re
import sys
from collections import Counter, defaultdict

# Units by instance name, first match wins. Registers, macros and the RTL's clock gates keep their hierarchical
# names through synthesis. All other logic is anonymous and goes to a unit by connectivity.
UNITS = [
    ("butterflies", r"u_xf\.gen_chain\[\d+\]\.u_(lower|upper)\."),
    ("twiddle table", r"u_xf\.(sine|cosine)_q"),
    ("transform control and operands", r"u_xf\."),
    ("transform memories", r"gen_chain\[\d+\]\.u_xf_ram_\d\."),
    ("ingress and Gold generator", r"u_ingress\."),
    ("noise floor", r"u_denoise\.u_noise_floor\."),
    ("denoiser", r"u_denoise\."),
    ("profile memory", r"u_prof_ram\."),
    ("Doppler", r"u_doppler\."),
    ("interpolators", r"u_out\.gen_chain\[\d+\]\.u_interp\."),
    ("egress", r"u_out\.u_egress\."),
    ("output pass control", r"u_out\."),
    ("history memories", r"gen_chain\[\d+\]\.u_hist_ram_\d\."),
    ("weight memory", r"u_wien_ram\."),
    ("registers", r"u_regs\."),
    ("register bridge", r"u_cfg_bridge\."),
    ("sequencer", r"u_seq\."),
    ("reset synchronizers", r"u_(core|cfg)_reset_sync\."),
]

# The specification's rows, each with the units it holds.
PLAN = [
    ("butterflies (4) and twiddle tables", 26000, ["butterflies", "twiddle table"]),
    ("transform memory interfaces", 5000, ["transform control and operands", "transform memories"]),
    ("ingress and Gold generator", 2500, ["ingress and Gold generator"]),
    ("denoiser and noise floor", 5500, ["denoiser", "noise floor", "profile memory"]),
    ("Doppler", 11500, ["Doppler"]),
    ("interpolators and history interfaces", 23500,
     ["interpolators", "output pass control", "history memories", "weight memory"]),
    ("registers, bridge, sequencer, egress", 7000,
     ["registers", "register bridge", "sequencer", "egress", "reset synchronizers"]),
]

# Cells that the layout adds, by instance name, and the physical cells that are never counted.
ADDED = [
    ("clock tree buffers", r"clkbuf_"),
    ("hold buffers", r"hold(_tail)?\d+$"),
    ("repair buffers", r"(rebuffer|split|load_slew)\d+$"),
    ("port buffers", r"(input|output)\d+$|scan_mode_port_buffer"),
    ("scan lockup latch", r"scan_lockup_\d+$"),
    ("restructured logic", r"remap\d+$"),
    ("ECO patch logic", r"eco_cell_\d+$"),
]
# Added logic that stays with the unit it serves.
IN_UNIT = ("restructured logic", "ECO patch logic")
PHYSICAL = r"(FILLER|DECAP|TAPCELL)"
CLOCK_GATE = r"ICG"
SHARED = "shared between units"


def unit_of(name):
    for label, pattern in UNITS:
        if re.match(pattern, name):
            return label
    return None


def read_directions(lefs):
    outputs = defaultdict(set)
    for path in lefs:
        master = pin = None
        with open(path) as handle:
            for line in handle:
                words = line.split()
                if not words:
                    continue
                if words[0] == "MACRO":
                    master = words[1]
                elif words[0] == "PIN" and master:
                    pin = re.sub(r"\[\d+\]$", "", words[1])
                elif words[0] == "DIRECTION" and master and pin and words[1].startswith("OUTPUT"):
                    outputs[master].add(pin)
    if not outputs:
        sys.exit("count_units: no pin directions in the LEF files")
    return outputs


class Netlist:
    def __init__(self):
        self.masters = {}
        self.drivers = defaultdict(list)
        self.loads = defaultdict(list)
        self.driven = {}
        self.load_pins = defaultdict(list)
        self.input_nets = defaultdict(list)
        self.port_nets = set()

    def endpoints(self, cell, through):
        """Kinds of input that a cell reaches through the cells that through() accepts."""
        kinds = set()
        waiting = [cell]
        seen = {cell}
        while waiting:
            for load, pin in self.load_pins.get(self.driven.get(waiting.pop()), ()):
                if through(load):
                    if load not in seen:
                        seen.add(load)
                        waiting.append(load)
                elif self.masters[load].startswith("fakeram"):
                    kinds.add("SRAM input")
                elif pin == "SI":
                    kinds.add("scan input")
                else:
                    kinds.add("other input")
        return " and ".join(sorted(kinds)) or "nothing"

    def from_port(self, cell, through):
        """Whether a cell's input comes from a port through the cells that through() accepts."""
        seen = set()
        while cell not in seen:
            seen.add(cell)
            nets = self.input_nets.get(cell, ())
            if len(nets) != 1:
                return False
            if nets[0] in self.port_nets:
                return True
            drivers = self.drivers.get(nets[0], ())
            if len(drivers) != 1 or not through(drivers[0]):
                return False
            cell = drivers[0]
        return False

    def connect(self, cell, pin, net, outputs):
        if net is None or re.match(r"\d+'b", net):
            return
        base = re.sub(r"\[\d+\]$", "", pin)
        if base in outputs.get(self.masters[cell], ()):
            self.drivers[net].append(cell)
            self.driven[cell] = net
        else:
            self.loads[net].append(cell)
            self.load_pins[net].append((cell, base))
            self.input_nets[cell].append(net)


def read_verilog(path, outputs):
    netlist = Netlist()
    cell = None
    with open(path) as handle:
        for line in handle:
            if cell is None:
                match = re.match(r"\s+(\w+)\s+(\\\S+|[\w$]+)\s*\(\s*$", line)
                if match and match.group(1) not in ("module", "input", "output", "wire"):
                    cell = match.group(2).lstrip("\\")
                    netlist.masters[cell] = match.group(1)
                continue
            if line.strip().startswith(");"):
                cell = None
                continue
            match = re.match(r"\s*\.(\w+)\((.*)\),?\s*$", line)
            if not match:
                sys.exit(f"count_units: unread line in {path}: {line.strip()[:80]}")
            pin, expression = match.groups()
            nets = [word.strip().lstrip("\\") for word in expression.strip("{} ").split(",")]
            for net in nets:
                netlist.connect(cell, pin, net or None, outputs)
    return netlist


def read_def(path, outputs):
    netlist = Netlist()
    section = None
    net = None
    in_header = False
    with open(path) as handle:
        for line in handle:
            words = line.split()
            if not words:
                continue
            if words[0] in ("COMPONENTS", "NETS") and section is None:
                section = words[0]
                continue
            if words[0] == "END" and len(words) > 1 and words[1] == section:
                section = None
                continue
            if section == "COMPONENTS" and words[0] == "-":
                netlist.masters[words[1].replace("\\", "")] = words[2]
            elif section == "NETS":
                if words[0] == "-":
                    net = words[1].replace("\\", "")
                    in_header = True
                if in_header:
                    head = line.split(" + ")[0]
                    for cell, pin in re.findall(r"\(\s*(\S+)\s+(\S+)\s*\)", head):
                        cell = cell.replace("\\", "")
                        if cell != "PIN":
                            netlist.connect(cell, pin, net, outputs)
                        else:
                            netlist.port_nets.add(net)
                    if " + " in line or line.rstrip().endswith(";"):
                        in_header = False
    if not netlist.masters or not netlist.loads:
        sys.exit(f"count_units: no components or nets in {path}")
    return netlist


def attribute(netlist, seeds):
    """Gives each cell without a unit the units of the nearest seeded cells that it drives."""
    index = {}
    labels = []
    for unit in seeds.values():
        if unit not in index:
            index[unit] = len(labels)
            labels.append(unit)
    fanout = defaultdict(list)
    fanin = defaultdict(list)
    for net, drivers in netlist.drivers.items():
        for driver in drivers:
            fanout[driver].extend(netlist.loads.get(net, ()))
            for load in netlist.loads.get(net, ()):
                fanin[load].append(driver)

    def cones(edges):
        masks = {}
        for start in netlist.masters:
            if start in seeds or start in masks:
                continue
            stack = [(start, iter(edges[start]))]
            masks[start] = 0
            while stack:
                cell, following = stack[-1]
                step = next(following, None)
                if step is None:
                    stack.pop()
                    if stack:
                        masks[stack[-1][0]] |= masks[cell]
                    continue
                if step in seeds:
                    masks[cell] |= 1 << index[seeds[step]]
                elif step in masks:
                    masks[cell] |= masks[step]
                else:
                    masks[step] = 0
                    stack.append((step, iter(edges[step])))
        return masks

    ahead = cones(fanout)
    behind = cones(fanin)
    units = dict(seeds)
    # Logic that feeds several units goes to the one of them that also drives it, and logic that feeds no unit
    # (the outputs' gates) to the units that drive it.
    for cell, mask in ahead.items():
        if mask == 0:
            mask = behind[cell]
        elif bin(mask).count("1") > 1 and bin(mask & behind[cell]).count("1") == 1:
            mask &= behind[cell]
        units[cell] = labels[mask.bit_length() - 1] if bin(mask).count("1") == 1 else SHARED
    return units


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("--netlist", required=True)
    parser.add_argument("--def", dest="layout", required=True)
    parser.add_argument("--lef", nargs="+", required=True)
    parser.add_argument("--leakage", action="append", default=[],
                        help="CORNER=FILE, each instance's leakage in W as the leakage report writes it")
    arguments = parser.parse_args()
    for path in [arguments.netlist, arguments.layout] + arguments.lef:
        if not os.path.isfile(path):
            sys.exit(f"count_units: missing {path}")
    outputs = read_directions(arguments.lef)

    # SYNTHESIZED NETLIST
    synthesized = read_verilog(arguments.netlist, outputs)
    macros = {cell for cell, master in synthesized.masters.items() if master.startswith("fakeram")}
    seeds = {cell: unit_of(cell) for cell in synthesized.masters if unit_of(cell)}
    missing = [cell for cell in macros if cell not in seeds]
    if missing:
        sys.exit(f"count_units: macros without a unit: {missing}")
    synthesized_units = attribute(synthesized, seeds)

    # LAYOUT
    layout = read_def(arguments.layout, outputs)
    kept = {cell: synthesized_units[cell] for cell in layout.masters if cell in synthesized_units}
    added = {}
    for cell, master in layout.masters.items():
        if cell in kept or re.match(PHYSICAL, master):
            continue
        # Registers that a functional ECO adds carry their RTL names.
        if unit_of(cell) and cell not in synthesized.masters and re.match(r"(SDF|DFF)", master):
            kept[cell] = unit_of(cell)
            continue
        kind = next((label for label, pattern in ADDED if re.match(pattern, cell)), None)
        if kind is None and master.startswith("TIE"):
            kind = "tie cells"
        if kind is None:
            sys.exit(f"count_units: layout cell {cell} ({master}) is neither synthesized nor of a known kind")
        added[cell] = kind
    layout_units = attribute(layout, kept)

    # COUNTS
    def tally(netlist, units, skip=()):
        counts = Counter()
        for cell, master in netlist.masters.items():
            if cell in macros or cell in skip or re.match(PHYSICAL, master):
                continue
            counts["clock gates" if re.match(CLOCK_GATE, master) else units[cell]] += 1
        return counts

    synthesized_counts = tally(synthesized, synthesized_units)
    # Restructured logic stays with its unit; the buffers, tree and ties are rows of their own.
    layout_counts = tally(layout, layout_units, skip={cell for cell, kind in added.items() if kind not in IN_UNIT})
    added_counts = Counter(kind for kind in added.values() if kind not in IN_UNIT)
    restructured = Counter(layout_units[cell] for cell, kind in added.items() if kind in IN_UNIT)
    dropped = Counter(synthesized_units[cell] for cell in synthesized.masters
                      if cell not in layout.masters and cell not in macros)

    print(f"{'row / unit':44s} {'plan':>8s} {'synthesized':>12s} {'layout':>8s}")
    for row, plan, members in PLAN:
        total_synthesized = sum(synthesized_counts[unit] for unit in members)
        total_layout = sum(layout_counts[unit] for unit in members)
        print(f"{row:44s} {plan:8d} {total_synthesized:12d} {total_layout:8d}")
        for unit in members:
            print(f"  {unit:42s} {'':8s} {synthesized_counts[unit]:12d} {layout_counts[unit]:8d}")
    for extra in ("clock gates", SHARED):
        print(f"{extra:44s} {'':8s} {synthesized_counts[extra]:12d} {layout_counts[extra]:8d}")
    for kind in sorted(added_counts):
        print(f"{'layout: ' + kind:44s} {'':8s} {0:12d} {added_counts[kind]:8d}")
    synthesized_total = sum(synthesized_counts.values())
    layout_total = sum(layout_counts.values()) + sum(added_counts.values())
    print(f"{'layout: all added cells':44s} {'':8s} {0:12d} {sum(added_counts.values()):8d}")
    print(f"{'total':44s} {sum(plan for _, plan, _ in PLAN):8d} {synthesized_total:12d} {layout_total:8d}")
    print(f"restructured logic in the layout, by unit (included above): {dict(restructured.most_common())}")
    for kind in sorted(added_counts):
        where = Counter(layout_units[cell] for cell, each in added.items() if each == kind)
        print(f"{kind}, by the unit they serve: {dict(where.most_common(6))}")
    print(f"synthesized cells the layout removed, by unit (excluded above): {dict(dropped.most_common())}")
    buffered = {cell for cell, kind in added.items() if kind in ("hold buffers", "repair buffers")}
    reach = Counter(layout.endpoints(cell, buffered.__contains__) for cell, kind in added.items() if kind == "hold buffers")
    print(f"hold buffers, by the inputs they lead to: {dict(reach.most_common())}")
    # One class a hold buffer: fed from a port through buffers, else by what it leads to, a scan input only, an SRAM
    # input, or any other input.
    passing = {cell for cell, kind in added.items() if kind in ("hold buffers", "repair buffers", "port buffers")}
    classes = Counter()
    for cell, kind in added.items():
        if kind != "hold buffers":
            continue
        leads = layout.endpoints(cell, buffered.__contains__)
        if layout.from_port(cell, passing.__contains__):
            classes["port input"] += 1
        elif leads == "scan input":
            classes["scan input"] += 1
        elif "SRAM input" in leads:
            classes["SRAM input"] += 1
        else:
            classes["other input"] += 1
    print("hold buffers, by class: " + ", ".join(f"{kind} {classes[kind]}"
                                                  for kind in ("scan input", "SRAM input", "port input", "other input"))
          + f", total {sum(classes.values())}")

    # SLVT BY UNIT
    # Every placed cell counts with the unit it serves, buffers and hold cells included; clock gates and the clock
    # tree are rows of their own.
    placed = Counter()
    slvt = Counter()
    for cell, master in layout.masters.items():
        if cell in macros or re.match(PHYSICAL, master):
            continue
        if re.match(CLOCK_GATE, master):
            unit = "clock gates"
        elif added.get(cell) == "clock tree buffers":
            unit = "clock tree"
        else:
            unit = layout_units.get(cell)
            if unit is None:
                sys.exit(f"count_units: layout cell {cell} ({master}) has no unit")
        placed[unit] += 1
        if master.endswith("_SL"):
            slvt[unit] += 1
    print(f"{'SLVT by unit':44s} {'cells':>8s} {'SLVT':>12s} {'share':>8s}")
    for unit, cells in sorted(placed.items(), key=lambda item: -item[1]):
        print(f"  {unit:42s} {cells:8d} {slvt[unit]:12d} {100.0 * slvt[unit] / cells:7.1f}%")
    total_placed = sum(placed.values())
    print(f"{'SLVT total':44s} {total_placed:8d} {sum(slvt.values()):12d} {100.0 * sum(slvt.values()) / total_placed:7.1f}%")

    # LEAKAGE BY UNIT AND THRESHOLD VOLTAGE
    corners = []
    leakage = defaultdict(float)
    for entry in arguments.leakage:
        corner, path = entry.split("=", 1)
        corners.append(corner)
        read = 0
        with open(path) as handle:
            for number, line in enumerate(handle, 1):
                fields = line.split()
                if len(fields) != 3:
                    sys.exit(f"count_units: {path}:{number}: unparsed line")
                cell, master, power = fields[0].replace("\\", ""), fields[1], float(fields[2])
                if cell in macros:
                    continue
                if layout.masters.get(cell) != master:
                    sys.exit(f"count_units: {path}: {cell} ({master}) is not in the layout as such")
                if re.match(CLOCK_GATE, master):
                    unit = "clock gates"
                elif added.get(cell) == "clock tree buffers":
                    unit = "clock tree"
                else:
                    unit = layout_units[cell]
                leakage[corner, unit, "SLVT" if master.endswith("_SL") else "LVT"] += power * 1e6
                read += 1
        if read != total_placed:
            sys.exit(f"count_units: {path} has {read} standard cells, the layout {total_placed}")
    if corners:
        header = "".join(f" {corner + ' ' + vt:>10s}" for corner in corners for vt in ("LVT", "SLVT"))
        print(f"{'leakage by unit, uW':44s}{header}")
        for unit, _ in sorted(placed.items(), key=lambda item: -leakage[corners[0], item[0], "SLVT"]
                              - leakage[corners[0], item[0], "LVT"]):
            print(f"  {unit:42s}" + "".join(f" {leakage[corner, unit, vt]:10.2f}"
                                          for corner in corners for vt in ("LVT", "SLVT")))
        print(f"{'leakage total':44s}" + "".join(
            f" {sum(value for key, value in leakage.items() if key[0] == corner and key[2] == vt):10.2f}"
            for corner in corners for vt in ("LVT", "SLVT")))

    known = {label for label, _ in UNITS} | {"clock gates", SHARED}
    stray = [unit for unit in list(synthesized_counts) + list(layout_counts) if unit not in known]
    if stray:
        sys.exit(f"count_units: counts outside the table: {stray}")


if __name__ == "__main__":
    main()
