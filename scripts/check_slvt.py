import argparse
import re
import sys

# Fill, decap and taps are no logic; macros are counted apart.
PHYSICAL = re.compile(r"^(FILLER|DECAP|TAPCELL)")


def read_components(path):
    components = []
    declared = None
    inside = False
    with open(path) as handle:
        for number, line in enumerate(handle, 1):
            text = line.strip()
            if not inside:
                match = re.match(r"COMPONENTS\s+(\d+)\s*;$", text)
                if match:
                    declared = int(match.group(1))
                    inside = True
                continue
            if text == "END COMPONENTS":
                break
            if text.startswith("- "):
                fields = text.split()
                if len(fields) < 3:
                    raise ValueError(f"{path}:{number}: unparsed component line: {text}")
                components.append((fields[1].replace("\\", ""), fields[2]))
            elif not (text.startswith("+") or text == ";" or text == ""):
                raise ValueError(f"{path}:{number}: unparsed component line: {text}")
    if declared is None:
        raise ValueError(f"{path}: no COMPONENTS section")
    if not inside or text != "END COMPONENTS":
        raise ValueError(f"{path}: COMPONENTS section not closed")
    if len(components) != declared:
        raise ValueError(f"{path}: {len(components)} components read, {declared} declared")
    return components


def is_standard_cell(master):
    return "_ASAP7_75t_" in master and not PHYSICAL.match(master)


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("--def", dest="def_path", required=True)
    parser.add_argument("--max-percent", type=float, required=True)
    args = parser.parse_args()

    try:
        masters = [master for _, master in read_components(args.def_path)]
    except (OSError, ValueError) as error:
        print(f"check_slvt: FAIL ({error})")
        return 1

    cells = [master for master in masters if is_standard_cell(master)]
    others = sorted({master for master in masters if "_ASAP7_75t_" not in master})
    slvt = sum(1 for master in cells if master.endswith("_SL"))
    lvt = sum(1 for master in cells if master.endswith("_L"))
    unknown = sorted({master for master in cells if not master.endswith(("_L", "_SL"))})
    if not cells:
        print("check_slvt: FAIL (no standard cells in the layout)")
        return 1
    share = 100.0 * slvt / len(cells)
    print(f"SLVT {slvt} of {len(cells)} cells ({share:.1f}%), LVT {lvt}; fill and taps left out; other masters {others}")

    failures = []
    if unknown:
        failures.append(f"cells of neither flavor: {unknown[:5]}")
    if share > args.max_percent:
        failures.append(f"SLVT share {share:.1f}% over {args.max_percent}%")
    for failure in failures:
        print("FAIL " + failure)
    print("check_slvt: " + ("FAIL" if failures else "PASS"))
    return 1 if failures else 0


if __name__ == "__main__":
    sys.exit(main())
