import argparse
import re
import sys
from collections import Counter

from check_slvt import is_standard_cell, read_components

# Cells without hierarchy in their name are grouped by the stem that the tools give them.
FLAT_STEM = re.compile(r"[A-Za-z]+(?:_[A-Za-z]+)*")
ANONYMOUS = re.compile(r"_\d+_$")


def unit_of(name):
    if "." in name:
        return f"``{name.split('.', 1)[0]}``"
    if ANONYMOUS.match(name):
        return "top level, unnamed (``_<n>_``)"
    stem = FLAT_STEM.match(name)
    if stem is None:
        raise ValueError(f"instance name of no known shape: {name}")
    stem = "clkbuf" if stem.group(0).startswith("clkbuf") else stem.group(0)
    return f"top level, ``{stem}*``"


def table(rows):
    header = ("Unit", "Cells", "SLVT cells", "SLVT share")
    widths = [max(len(row[column]) for row in [header] + rows) for column in range(4)]
    rule = "  ".join("=" * width for width in widths)

    def line(row):
        cells = [row[0].ljust(widths[0])] + [row[column].rjust(widths[column]) for column in range(1, 4)]
        return "  ".join(cells).rstrip()

    return "\n".join([rule, line(header), rule] + [line(row) for row in rows] + [rule]) + "\n"


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("--def", dest="def_path", required=True)
    parser.add_argument("--out", required=True)
    args = parser.parse_args()

    try:
        components = read_components(args.def_path)
        cells = [(name, master) for name, master in components if is_standard_cell(master)]
        if not cells:
            raise ValueError("no standard cells in the layout")
        unflavored = sorted({master for _, master in cells if not master.endswith(("_L", "_SL"))})
        if unflavored:
            raise ValueError(f"cells of neither flavor: {unflavored[:5]}")
        totals = Counter()
        slvt = Counter()
        for name, master in cells:
            unit = unit_of(name)
            totals[unit] += 1
            if master.endswith("_SL"):
                slvt[unit] += 1
    except (OSError, ValueError) as error:
        print(f"report_slvt_units: FAIL ({error})")
        return 1

    named = sorted(unit for unit in totals if not unit.startswith("top level"))
    flat = sorted((unit for unit in totals if unit.startswith("top level")), key=lambda unit: -totals[unit])
    rows = [(unit, str(totals[unit]), str(slvt[unit]), f"{100.0 * slvt[unit] / totals[unit]:.1f}%")
            for unit in named + flat]
    all_slvt = sum(slvt.values())
    rows.append(("Total", str(len(cells)), str(all_slvt), f"{100.0 * all_slvt / len(cells):.1f}%"))
    with open(args.out, "w") as handle:
        handle.write(table(rows))

    print(f"SLVT {all_slvt} of {len(cells)} cells in {len(totals)} units; fill and taps left out; table in {args.out}")
    print("report_slvt_units: PASS")
    return 0


if __name__ == "__main__":
    sys.exit(main())
