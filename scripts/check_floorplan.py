import argparse
import os
import re
import sys
from collections import defaultdict

ROW_HEIGHT = 0.27


def read_settings(paths):
    """Later files change what they set, as the flow reads them."""
    settings = {}
    for path in paths:
        with open(path) as handle:
            text = handle.read()
        for match in re.finditer(r"^\s*set\s+(\w+)\s+(\{(?:[^{}]|\{[^{}]*\})*\}|\S+)", text, re.M):
            value = match.group(2)
            settings[match.group(1)] = value[1:-1] if value.startswith("{") else value
    return settings


def tcl_pairs(text):
    """A flat Tcl list of names and values, where a value may be braced."""
    words = re.findall(r"\{[^{}]*\}|\S+", text)
    return [(words[index], words[index + 1].strip("{}")) for index in range(0, len(words) - 1, 2)]


def read_lef_sizes(paths):
    sizes = {}
    for path in paths:
        with open(path) as handle:
            text = handle.read()
        for match in re.finditer(r"^MACRO\s+(\S+)\s*$(.*?)^END\s+\1\s*$", text, re.S | re.M):
            size = re.search(r"SIZE\s+([\d.]+)\s+BY\s+([\d.]+)", match.group(2))
            kind = re.search(r"CLASS\s+(\w+(?:\s+\w+)?)", match.group(2))
            if size:
                sizes[match.group(1)] = (float(size.group(1)), float(size.group(2)), kind.group(1) if kind else "")
    return sizes


def read_def(path):
    with open(path) as handle:
        text = handle.read()
    units = float(re.search(r"UNITS\s+DISTANCE\s+MICRONS\s+(\d+)", text).group(1))
    die = [float(value) / units for value in re.search(r"DIEAREA\s+\(\s*(\S+)\s+(\S+)\s*\)\s*\(\s*(\S+)\s+(\S+)\s*\)", text).groups()]

    components = {}
    section = re.search(r"^COMPONENTS\s+\d+\s*;(.*?)^END COMPONENTS", text, re.S | re.M).group(1)
    for entry in section.split(";"):
        match = re.search(r"-\s+(\S+)\s+(\S+).*?\+\s+(PLACED|FIXED|FIRM|COVER)\s+\(\s*(-?\d+)\s+(-?\d+)\s*\)\s+(\S+)", entry, re.S)
        if match:
            name = match.group(1).replace("\\", "")
            components[name] = (match.group(2), float(match.group(4)) / units, float(match.group(5)) / units, match.group(6))
        elif re.search(r"-\s+\S+\s+\S+", entry):
            components[re.search(r"-\s+(\S+)", entry).group(1).replace("\\", "")] = None

    pins = {}
    section = re.search(r"^PINS\s+\d+\s*;(.*?)^END PINS", text, re.S | re.M).group(1)
    for entry in section.split(";\n"):
        name = re.search(r"-\s+(\S+)", entry)
        if re.search(r"\+\s+USE\s+(POWER|GROUND)", entry):
            continue
        place = re.search(r"\+\s+(?:PLACED|FIXED)\s+\(\s*(-?\d+)\s+(-?\d+)\s*\)", entry)
        layer = re.search(r"\+\s+LAYER\s+(\S+)", entry)
        if name and place:
            pins[name.group(1).replace("\\", "")] = (float(place.group(1)) / units, float(place.group(2)) / units,
                                                     layer.group(1) if layer else "")
        elif name:
            pins[name.group(1).replace("\\", "")] = None
    return die, components, pins


def bit_key(name):
    match = re.match(r"(.*?)\[(\d+)\]$", name)
    return (match.group(1), int(match.group(2))) if match else (name, -1)


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("--def", dest="def_path", required=True)
    parser.add_argument("--settings", required=True, nargs="+", help="release 1.0's settings, then a derivative's")
    parser.add_argument("--chains")
    parser.add_argument("--platform", default=os.path.join(os.environ.get("FLOW_HOME", "/opt/orfs/flow"), "platforms/asap7"))
    parser.add_argument("--max-utilization", type=float, default=75.0)
    args = parser.parse_args()

    failures = []

    def check(condition, text):
        if not condition:
            failures.append(text)

    settings = read_settings(args.settings)
    lef = os.path.join(args.platform, "lef")
    masters = settings["macro_masters"].split()
    sizes = read_lef_sizes([os.path.join(lef, "asap7sc7p5t_28_L_1x_220121a.lef"),
                            os.path.join(lef, "asap7sc7p5t_28_SL_1x_220121a.lef")]
                           + [os.path.join(lef, master + ".lef") for master in masters])
    die, components, pins = read_def(args.def_path)

    # CORE
    margin = float(settings["core_margin"])
    core = (die[0] + margin, die[1] + margin, die[2] - margin, die[3] - margin)
    width, height = core[2] - core[0], core[3] - core[1]
    check(abs(width / height - float(settings["core_aspect"])) < 0.02,
          f"core aspect {width / height:.3f}, not {settings['core_aspect']}")
    check(abs(die[2] - die[0] - float(settings["die_width"])) < 1e-3 and
          abs(die[3] - die[1] - float(settings["die_height"])) < 1e-3,
          f"die {die[2] - die[0]:.2f} x {die[3] - die[1]:.2f} um, not the frozen "
          f"{settings['die_width']} x {settings['die_height']}")
    unplaced = [name for name, value in components.items() if value is None]
    check(not unplaced, f"{len(unplaced)} instances unplaced, first {unplaced[:3]}")
    placed = {name: value for name, value in components.items() if value is not None}
    unknown = sorted({value[0] for value in placed.values() if value[0] not in sizes})
    check(not unknown, f"masters without a LEF size: {unknown[:5]}")
    area = sum(sizes[value[0]][0] * sizes[value[0]][1] for value in placed.values() if value[0] in sizes)
    utilization = 100.0 * area / (width * height)
    check(utilization <= args.max_utilization, f"utilization {utilization:.1f}% over {args.max_utilization}%")

    # MACROS
    macros = {name: value for name, value in placed.items() if value[0] in masters}
    frozen = settings["macro_places"].split()
    check(len(macros) == len(frozen) // 4, f"{len(macros)} macros, not the frozen table's {len(frozen) // 4}")

    def macro(pattern):
        found = [name for name in macros if re.fullmatch(pattern, name)]
        check(len(found) == 1, f"macro {pattern}: found {len(found)}")
        return found[0] if len(found) == 1 else None

    def box(name):
        master, x, y, orient = macros[name]
        w, h, _ = sizes[master]
        return (x, y, x + w, y + h) if orient in ("N", "S", "FN", "FS") else (x, y, x + h, y + w)

    orients = {"R0": "N", "MY": "FN"}
    for name, orient, x, y in zip(*[iter(frozen)] * 4):
        found = [macro_name for macro_name in macros if macro_name.startswith(name + ".")]
        check(len(found) == 1, f"frozen macro {name}: found {len(found)}")
        if len(found) == 1:
            _, at_x, at_y, at_orient = macros[found[0]]
            check(abs(at_x - float(x)) < 1e-3 and abs(at_y - float(y)) < 1e-3 and at_orient == orients[orient],
                  f"{found[0]}: at {at_x:.3f} {at_y:.3f} {at_orient}, not the frozen {x} {y} {orient}")

    # Release 1.0's rows, unless the settings give each macro's edge
    expected = []
    if "macro_edges" in settings:
        edges = dict(settings["macro_edges"].split()[index:index + 2] for index in range(0, len(settings["macro_edges"].split()), 2))
        for name, orient, _, _ in zip(*[iter(frozen)] * 4):
            check(name in edges, f"frozen macro {name} has no edge in macro_edges")
            expected.append((re.escape(name) + r"\..*", edges.get(name, "north"), orients[orient]))
        flush_west = settings.get("macro_flush_west", "").split()
        flush_east = settings.get("macro_flush_east", "").split()
    else:
        for chain, edge in ((0, "north"), (1, "south")):
            for bank in range(4):
                expected.append((rf"gen_chain\[{chain}\]\.u_xf_ram_{bank}\..*", edge, "FN" if bank % 2 == 0 else "N"))
            for bank in range(2):
                expected.append((rf"gen_chain\[{chain}\]\.u_hist_ram_{bank}\..*", "north", "FN" if bank == 0 else "N"))
        expected.append((r"u_prof_ram\..*", "north", "N"))
        expected.append((r"u_wien_ram\..*", "south", "N"))
        flush_west = ["gen_chain[0].u_xf_ram_0", "gen_chain[1].u_xf_ram_0"]
        flush_east = ["gen_chain[1].u_hist_ram_1"]
    tolerance = 0.06
    for pattern, edge, orient in expected:
        name = macro(pattern)
        if name is None:
            continue
        check(macros[name][3] == orient, f"{name}: orientation {macros[name][3]}, not {orient}")
        x0, y0, x1, y1 = box(name)
        if edge == "north":
            check(abs(y1 - core[3]) < tolerance, f"{name}: top {y1:.3f} not flush with the core's {core[3]:.3f}")
        else:
            check(abs(y0 - core[1]) < tolerance, f"{name}: bottom {y0:.3f} not flush with the core's {core[1]:.3f}")
        check(abs(round(y0 / 0.048) * 0.048 - y0) < 1e-4, f"{name}: y {y0:.3f} off the M4 pin tracks")
        check(x0 >= core[0] - 1e-6 and x1 <= core[2] + 1e-6, f"{name}: outside the core")
    for name in [macro(re.escape(name) + r"\..*") for name in flush_west]:
        if name:
            check(abs(box(name)[0] - core[0]) < tolerance, f"{name}: not flush with the west edge")
    for name in [macro(re.escape(name) + r"\..*") for name in flush_east]:
        if name:
            check(abs(box(name)[2] - core[2]) < tolerance, f"{name}: not flush with the east edge")

    # Columns: macros of the frozen table on opposite edges whose x ranges meet, with their halos, must fit in the
    # core height one above the other
    halo = float(settings["macro_halo"])
    table = []
    for name, orient, x, y in zip(*[iter(frozen)] * 4):
        found = [macros[macro_name][0] for macro_name in macros if macro_name.startswith(name + ".")]
        if len(found) == 1:
            w, h, _ = sizes[found[0]]
            edge = "south" if abs(float(y) - core[1]) < tolerance else "north" if \
                abs(float(y) + h - core[3]) < tolerance else "inside"
            table.append((name, edge, float(x) - halo, float(x) + w + halo, h + 2 * halo))
    for index, (first, edge0, x0, x1, h0) in enumerate(table):
        for second, edge1, u0, u1, h1 in table[index + 1:]:
            if min(x1, u1) - max(x0, u0) > 1e-6 and (edge0 != edge1 or edge0 == "inside"):
                check(h0 + h1 <= height + 1e-6, f"column of {first} and {second}: {h0:.2f} + {h1:.2f} um with "
                      f"halos, over the core height {height:.2f} um")

    # Keep-outs: no cell but taps inside a macro's halo, and macros apart
    boxes = [box(name) for name in macros]
    for index, first in enumerate(boxes):
        for second in boxes[index + 1:]:
            overlap = min(first[2], second[2]) - max(first[0], second[0]) > 1e-6 and \
                min(first[3], second[3]) - max(first[1], second[1]) > 1e-6
            check(not overlap, f"macros overlap at {first} and {second}")
    intruders = []
    grid = defaultdict(list)
    for keep in boxes:
        grid[int(keep[0] // 20)].append(keep)
    for name, (master, x, y, _) in placed.items():
        if master in masters or sizes.get(master, (0, 0, ""))[2].startswith("CORE WELLTAP"):
            continue
        w, h, _ = sizes.get(master, (0, 0, ""))
        for column in (int(x // 20) - 1, int(x // 20)):
            for keep in grid[column]:
                if x < keep[2] + halo - 1e-6 and x + w > keep[0] - halo + 1e-6 and \
                        y < keep[3] + halo - 1e-6 and y + h > keep[1] - halo + 1e-6:
                    intruders.append(name)
    check(not intruders, f"{len(intruders)} cells inside macro halos, first {intruders[:3]}")

    # TAPS
    taps = defaultdict(list)
    for name, (master, x, y, _) in placed.items():
        if sizes.get(master, (0, 0, ""))[2].startswith("CORE WELLTAP"):
            taps[round(y / ROW_HEIGHT)].append(x)
    for row in taps:
        taps[row].sort()
    reach = 30.0
    far = []

    def near(row, x):
        xs = taps.get(row, [])
        return any(abs(tap - x) <= reach for tap in xs)

    for name, (master, x, y, _) in placed.items():
        if master in masters:
            continue
        row = round(y / ROW_HEIGHT)
        centre = x + sizes.get(master, (0, 0, ""))[0] / 2
        if not (near(row, centre) or (near(row - 1, centre) and near(row + 1, centre))):
            far.append(name)
    check(not far, f"{len(far)} cells over {reach} um from a tap on a well, first {far[:3]}")

    # PINS
    missing = [name for name, value in pins.items() if value is None]
    check(not missing, f"{len(missing)} pins unplaced, first {missing[:3]}")
    sides = {"west": [], "east": [], "south": [], "north": []}
    for name, value in pins.items():
        if value is None:
            continue
        x, y, layer = value
        check(layer in ("M4", "M5", "M6", "M7"), f"pin {name} on {layer}")
        side = "west" if x <= die[0] + 0.5 else "east" if x >= die[2] - 0.5 else "south" if y <= die[1] + 0.5 else "north"
        sides[side].append((name, x, y))
    groups = {
        "west": ["pilot_valid", "pilot_ready", "pilot_data", "pilot_symbol", "pilot_subcarrier"],
        "east": ["est_valid", "est_ready", "est_data", "est_symbol", "est_subcarrier"],
        "south": ["core_clk", "core_rst_n", "cfg_clk", "cfg_rst_n", "cfg_req", "cfg_write", "cfg_addr", "cfg_wdata",
                  "cfg_ack", "cfg_rdata", "scan_mode", "scan_en", "scan_in", "scan_out"],
    }
    for side, ports in groups.items():
        on_side = {name: (x, y) for name, x, y in sides[side]}
        expected_names = sorted((name for name in pins if bit_key(name)[0] in ports),
                                key=lambda name: (ports.index(bit_key(name)[0]), bit_key(name)[1]))
        wrong = [name for name in expected_names if name not in on_side]
        check(not wrong, f"{len(wrong)} ports off the {side} edge, first {wrong[:3]}")
        if wrong:
            continue
        positions = [on_side[name][0] if side == "south" else -on_side[name][1] for name in expected_names]
        check(all(a < b for a, b in zip(positions, positions[1:])), f"{side} pins out of port order")
        spread = [on_side[name][1] for name in expected_names]
        if side == "west":
            middle = (min(spread) + max(spread)) / 2
            check(abs(middle - (core[1] + core[3]) / 2) < height / 10, f"west pins centred at {middle:.1f}, not the middle")
        if side == "east":
            check(max(spread) <= (core[1] + core[3]) / 2, "east pins above the lower half")
        if "pin_ranges" in settings:
            ranges = dict(tcl_pairs(settings["pin_ranges"]))
            check(side in ranges, f"no pin range for the {side} edge")
            if side in ranges:
                low, high = (float(value) for value in ranges[side].split())
                along = [on_side[name][0] if side == "south" else on_side[name][1] for name in expected_names]
                outside = [name for name, value in zip(expected_names, along) if not low <= value <= high]
                check(not outside, f"{len(outside)} {side} pins outside {low} to {high} um, first {outside[:3]}")
    check(not sides["north"], f"{len(sides['north'])} pins on the north edge")

    # ROUTING LAYERS
    top = settings["signal_layers"].split("-")[-1]
    check(int(top.lstrip("M")) <= 7, f"signal layers reach {top}")

    # SCAN CHAINS
    if args.chains:
        chains = defaultdict(list)
        with open(args.chains) as handle:
            for line in handle:
                fields = line.split()
                chains[int(fields[0])].append(fields)
        count = int(settings["scan_chains"])
        check(sorted(chains) == list(range(count)), f"chains {sorted(chains)}, not 0 to {count - 1}")
        lengths = [sum(1 for fields in chains[chain] if fields[1] == "flop") for chain in chains]
        check(lengths and max(lengths) - min(lengths) <= 1, f"chain lengths {min(lengths)} to {max(lengths)}")
        for chain, entries in chains.items():
            domains = [fields[3] for fields in entries if fields[1] == "flop"]
            for index in range(1, len(entries)):
                if entries[index][1] == "flop" and entries[index - 1][1] == "flop":
                    check(entries[index][3] == entries[index - 1][3],
                          f"chain {chain}: clock changes at {entries[index][2]} without a lockup latch")
            check(entries[-1][1] == "flop" and "meta" not in entries[-1][2], f"chain {chain} ends on {entries[-1][2]}")
            check(domains.count("cfg_clk") == 0 or chain == int(settings["scan_cfg_chain"]),
                  f"chain {chain} holds cfg_clk flops")
            scanned = [fields[2].replace("\\", "") for fields in entries if fields[1] == "flop"]
            absent = [name for name in scanned if name not in placed]
            check(not absent, f"chain {chain}: {len(absent)} flops not in the layout, first {absent[:2]}")

    print(f"die {die[2] - die[0]:.2f} x {die[3] - die[1]:.2f} um ({(die[2] - die[0]) * (die[3] - die[1]):.1f} um2), "
          f"core {width:.2f} x {height:.2f} um, utilization {utilization:.1f}%, {len(macros)} macros, "
          f"{sum(len(xs) for xs in taps.values())} taps, {len(pins)} pins")
    for failure in failures:
        print("FAIL " + failure)
    print("check_floorplan: " + ("FAIL" if failures else "PASS"))
    return 1 if failures else 0


if __name__ == "__main__":
    sys.exit(main())
